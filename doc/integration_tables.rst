..
   ===========================================================================
   integration_tables.rst -- pins and macros of the block, generated
   ===========================================================================

.. Written by scripts/integration_tables.tcl (make integration-tables) from
   the final database of run r26. Write it again from the release
   database rather than editing it.

.. pins

=====  ==========================  =====  ==================  ===============
Side   Port                        Layer  Centres (um)        Pin x by y (um)
=====  ==========================  =====  ==================  ===============
west   ``luma_next_data[63:0]``    M6     y 50.96 to 83.34    0.069 x 0.032
west   ``luma_prev_data[63:0]``    M6     y 60.94 to 83.73    0.069 x 0.032
west   ``luma_prev_valid``         M6     y 83.47             0.069 x 0.032
west   ``luma_next_valid``         M6     y 83.60             0.069 x 0.032
west   ``luma_prev_ready``         M6     y 83.86             0.069 x 0.032
west   ``luma_next_ready``         M6     y 83.98             0.069 x 0.032
west   ``guide_valid``             M6     y 94.35             0.069 x 0.032
west   ``guide_data[31:0]``        M6     y 96.78 to 156.56   0.069 x 0.032
west   ``guide_ready``             M6     y 98.06             0.069 x 0.032
north  ``label_data[63:0]``        M5     x 58.76 to 67.88    0.024 x 0.084
north  ``label_valid``             M5     x 67.69             0.024 x 0.084
north  ``label_ready``             M5     x 67.98             0.024 x 0.084
east   ``mask_data[7:0]``          M6     y 73.49 to 74.38    0.069 x 0.032
east   ``mask_valid``              M6     y 89.62             0.069 x 0.032
south  ``clk``                     M5     x 24.78             0.072 x 0.288
south  ``rst_n``                   M5     x 98.03             0.024 x 0.084
south  ``scan_out[7:0]``           M5     x 98.12 to 160.14   0.024 x 0.084
south  ``presetn``                 M5     x 98.51             0.024 x 0.084
south  ``scan_in[7:0]``            M5     x 98.60 to 158.60   0.024 x 0.084
south  ``test_mode``               M5     x 98.70             0.024 x 0.084
south  ``pclk``                    M5     x 98.80             0.024 x 0.084
south  ``apb_addr[11:0]``          M5     x 98.89 to 102.92   0.024 x 0.084
south  ``scan_en``                 M5     x 98.99             0.024 x 0.084
south  ``apb_wdata[31:0]``         M5     x 99.08 to 108.78   0.024 x 0.084
south  ``apb_ready``               M5     x 99.76             0.024 x 0.084
south  ``apb_enable``              M5     x 99.85             0.024 x 0.084
south  ``apb_sel``                 M5     x 99.95             0.024 x 0.084
south  ``apb_write``               M5     x 101.77            0.024 x 0.084
south  ``apb_rdata[31:0]``         M5     x 104.56 to 156.30  0.024 x 0.084
south  ``apb_slverr``              M5     x 104.65            0.024 x 0.084
=====  ==========================  =====  ==================  ===============

.. macros

=============================  ==================  ======  ================  ================
Instance                       Master              Orient  Lower left (um)   Upper right (um)
=============================  ==================  ======  ================  ================
``u_win_prev_even/u_macro``    fakeram_256x128     MY      1.080, 1.104      17.800, 85.104
``u_win_prev_odd/u_macro``     fakeram_256x128     R0      31.800, 1.104     48.520, 85.104
``u_win_next_even/u_macro``    fakeram_256x128     MY      48.520, 1.104     65.240, 85.104
``u_win_next_odd/u_macro``     fakeram_256x128     R0      79.240, 1.104     95.960, 85.104
``u_guide_line0/u_macro``      fakeregfile_128x64  MY      1.080, 87.264     9.440, 120.864
``u_guide_line1/u_macro``      fakeregfile_128x64  MY      1.080, 123.024    9.440, 156.624
``u_records/u_macro``          fakeram7_128x64     MY      41.310, 140.400   58.030, 162.000
=============================  ==================  ======  ================  ================
