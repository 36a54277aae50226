..
   ===========================================================================
   specification.rst -- Sechelt-OMR block specification
   ===========================================================================

#################################
Sechelt-OMR block specification
#################################

1. Design
=========

Sechelt-OMR refines the occlusion mask of a TV frame-rate converter. It takes
block-level motion records from the motion estimator, previous-frame and
next-frame luma from the frame-fetch engine and a full-resolution YCbCr guide
image, and emits one 8-bit mask per pixel (2-bit label, 6-bit weight) to the
interpolator. One block serves one vertical strip 128 pixels wide. Two blocks
refine alternate strips, so 4K output at 144 Hz (1.19 Gpixel/s) needs 0.60
pixel per cycle from each block at 1.0 GHz. The block is built for one pixel
per cycle.

The block is hardened flat in ASAP7 as one level, ``omr``, with seven SRAM
macros. The number of kernel taps is set by the RTL parameters ``TAP_COLS``
and ``TAP_ROWS`` (section 5.2), and both are 3 as built. The size was first
estimated at about 49,000 placed cells for 16 taps, and the planned size at
this grid is about 55,750 placed cells, from the measured split of section
8.1. The bit-exact reference model of section 5 is
``model/omr_model.py``, which takes its default grid from the RTL package.

1.1 Terms
---------

The terms used here are defined in the Sechelt-OMR interface description,
section 1.1.

2. Interfaces
=============

The ports, the word formats, the block record and the frame markers are given
in the Sechelt-OMR interface description, section 2.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed below.

=====  =====  =====================  ======================================
Clock  Port   Period                 Use
=====  =====  =====================  ======================================
clk    clk    1.0 ns (func),         all core logic and the seven SRAMs
              5.0 ns (shift)
pclk   pclk   10.0 ns                APB registers, asynchronous to clk
=====  =====  =====================  ======================================

3.2 Resets
----------

Each domain has its own reset synchronizer, with asynchronous assertion and
two-stage synchronous release, which also gates that domain's readies at the
ports. The request toggle, the held command, the reload flag and the
committed set keep their values through an APB reset alone, so their
next-state logic must never see an assertion inside a ``pclk`` cycle. The APB
domain's registers therefore take a copy of its reset from a two-stage chain
of their own, which asserts at the first ``pclk`` edge after ``presetn`` falls
and releases at the same edge as the synchronizer. Only ``apb_ready`` is gated
by the asynchronous stage. In ``clk`` the registers that a core reset alone
leaves are the acknowledge toggle, the capture registers and the line records
of the passes. They either do not depend on the reset, or hold a command that
the core, already in reset, discards, or are loaded again at the first pass
after the release. Each domain learns that the other is in reset through a synchronizer of
the other domain's synchronized reset. What each reset does at the ports is
given in the Sechelt-OMR interface description, section 5.

A core reset alone empties the pixel pipeline, invalidates the window store,
the line delays and the record window, and clears the pending configuration
and the frame slots. After its release the core requests a reload of the
committed set (section 3.4). When both resets are asserted together, both
handshake toggles are cleared.

3.3 Modes
---------

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, ``clk`` runs at 200 MHz, and a test clock mux clocks
the APB domain from ``clk``, so that all scan flops shift on one clock in 8
balanced chains. Only the reset synchronizer stages are left out of scan,
because ASAP7 has no scan flop with an asynchronous reset. Every other register
uses a synchronous reset or none. Registers with a load enable are clock-gated
through the kit's ICG cell with its test enable on ``scan_en``. ``test_mode``
changes only while both resets are asserted, and in test mode the reset
synchronizers are bypassed so that the reset pins act directly. ``scan_en`` is
free in test mode. With ``scan_en`` at 0, test mode works as ``func``, with
the APB domain on ``clk`` and the reset pins acting directly. The reset pins
are then synchronous inputs, timed against ``clk`` by the ``shift``
constraints, and the tester must drive them so.

3.4 Commands and the configuration crossing
-------------------------------------------

The committed set is held in the ``pclk`` domain. Commands cross into ``clk``
by one request and acknowledge handshake. The request toggle in ``pclk``
keeps its value through an APB reset alone, so a command in flight completes
once, and the acknowledge toggle in ``clk`` resets to the synchronized
request. A reset of one side alone therefore never creates an edge. The handshake carries four commands: COMMIT and RELOAD,
which carry the committed set as held data, FLUSH and START. The crossing
carries the committed set and never the registers.

The reload is requested by the core after its reset ends, by a four-phase
handshake whose request level is synchronized into ``pclk``, so a second short
core reset can neither hide a request nor duplicate it. The ``pclk`` side sends
RELOAD once for each request. In ``clk`` a reload is owed from the core reset
until a RELOAD arrives while the request of that reset is up. A RELOAD that
arrives earlier was sent for an earlier reset and is dropped, and the request
is raised again through the handshake. Any other command that reaches ``clk``
while a reload is owed is dropped as well.

The owed level is synchronized into ``pclk``, where it holds
STATUS.CORE_RESET, and from the release BUSY, until the reload has arrived. A command written after the
reset therefore never overtakes the reload, even after a core reset too short
for ``pclk`` to sample.

In ``clk`` a COMMIT or RELOAD replaces the pending copy of the configuration.
When a frame's configuration is chosen, the pending copy is stored in that
frame's slot, and every unit uses that slot for the whole frame. The commands,
the choice of a frame's configuration and the slots are given as seen by
software in the Sechelt-OMR interface description, sections 4.1 and 4.2, and
the outcome of commands that meet each other or a reset in its section 6.

4. Operation
============

4.1 Passes and the pixel pipeline
---------------------------------

The pixel pipeline advances every cycle with a valid bit per stage and never
stalls. The passes, the launch of each mask and its latency are given in the
Sechelt-OMR interface description, section 4.3. A pass that emits nothing
only prepares the records for its own line.

The allotment of the pipeline stages is given below, counted from the launch.

=====  =====================================================================
Edge   Register loaded
=====  =====================================================================
0      guide input register (launching pixel), line-delay read data
1      Sobel gx and gy, color distances to every tap record
2      edge strength E
3      edge factor f, broadcast to the tap columns
4      scaled distance d_s
5      breakpoint segment
6      range weight w_r
7      tap weight t
8      class partial sums
9      class sums S_c and total T
10     normalized sums
11     reciprocal R
12     normalized scores n_c, penalties
13     label and winning score
14     mask output register
=====  =====================================================================

4.2 Line admission
------------------

A guide line's first pixel is accepted only when the stores hold all that its
pass reads and the records that must be preloaded during that pass for the
next one. The conditions, and the pixel-127 rule that follows from the
registered ``guide_ready``, are given in the Sechelt-OMR interface
description, section 4.4.

4.3 Store capacity
------------------

The luma window holds 32 lines of each frame at running line modulo 32. Luma
running line L is written only when the pass of running line L-20 has been
launched in full, so that a slot is freed only after the last pass that reads
it. The record store holds 8 block rows at running block row modulo 8. Block
row R is written only when every pass of block row R-7 has been launched in
full. The luma ports can take up to 4 words of a line, and the label port up to
2 records of a block row, before the rule allows that line or row to be
written. With every input valid, luma runs 19 lines and records 6 block rows
ahead of the pass.

4.4 Flush
---------

The flush pass and ``STATUS.LINE_PENDING`` are given in the Sechelt-OMR
interface description, section 4.5.

4.5 Throughput
--------------

The throughput is given in the Sechelt-OMR interface description,
section 4.6.

5. Reference arithmetic
=======================

All quantities are integers. ``>>`` is an arithmetic shift, which rounds
toward minus infinity, ``clamp(v, lo, hi)`` limits v to the range, and
``|v|`` is the magnitude. Each frame is computed with its own configuration
(Sechelt-OMR interface description, section 4.2).

5.1 Guide window and edge strength
----------------------------------

Yc(x, y) is the guide Y at (clamp(x, 0, 127), clamp(y, 0, H-1)), so the window
replicates the edge pixels at the strip's left and right edges and at the
frame's top and bottom. The Sobel gradients and the edge strength are::

   gx = sum over d in {-1, 0, 1} of w(d) * (Yc(x+1, y+d) - Yc(x-1, y+d))
   gy = sum over d in {-1, 0, 1} of w(d) * (Yc(x+d, y+1) - Yc(x+d, y-1))
   w(-1) = 1, w(0) = 2, w(1) = 1
   E  = |gx| + |gy|                                   (0 to 8184)
   f  = min(63, 16 + ((E * EDGE_GAIN) >> 10))         (16 to 63)

5.2 Taps and spatial weights
----------------------------

The pixel lies in block (bx, by) = (x >> 3, y >> 3) at (px, py) = (x & 7,
y & 7). Its taps form a grid of ``TAP_COLS`` x ``TAP_ROWS`` blocks. Tap (j, k),
for j = 0 to TAP_COLS-1 and k = 0 to TAP_ROWS-1, has the offsets::

   oj = j - (TAP_COLS - 1) / 2        (integer division)
   ok = k - (TAP_ROWS - 1) / 2

and uses the record of block (clamp(bx + oj, 0, 15), clamp(by + ok, 0, HB-1)).
Its fixed spatial weight is taken from the distance between the pixel centre
and the unclamped block centre, in half pixels::

   dx2 = |2*px - 7 - 16*oj|
   dy2 = |2*py - 7 - 16*ok|
   w_s = max(0, 255 - ((dx2*dx2 + dy2*dy2) >> 3))     (0 to 255)

5.3 Range weight and tap weight
-------------------------------

The colour distance of the pixel's guide colour (Y, Cb, Cr) at (x, y) to the
tap record's means, the edge-scaled distance and the range weight are::

   d   = |Y - mean_y| + |Cb - mean_cb| + |Cr - mean_cr|    (0 to 3069)
   d_s = min(1023, (d * f) >> 4)

The range weight is piecewise linear with four programmable breakpoints, each
with a position POS, a level LEVEL and a slope SLOPE (Sechelt-OMR interface
description, section 3.1). If d_s is below every POS, w_r = 255. Otherwise
k* is the largest k with d_s >= POS_k, and::

   w_r = max(0, LEVEL_k* - (((d_s - POS_k*) * SLOPE_k*) >> 4))
   t   = w_r * w_s                                     (0 to 65025)

The breakpoints need not be in order; the rule above applies as written.

5.4 Class sums and normalization
--------------------------------

Each tap adds its weight t to the sum of its record's label::

   S_c = min(2^20 - 1, sum of t over taps whose label is c),  c = 0 to 3
   T   = sum of t over all taps

S_c reaches the 20-bit limit only with more than 16 taps. The sums are
normalized by a reciprocal of T::

   lz   = number of leading zeros of T as a 22-bit value  (22 when T = 0)
   U    = (T << lz) mod 2^22
   i    = (U >> 14) mod 128
   R    = 32768 / (128 + i)                 (integer division, 128 to 256)
   Sn_c = ((S_c << lz) mod 2^22) >> 12      (0 to 1023)
   n_c  = (Sn_c * R) >> 9                   (0 to 257)

5.5 Match error
---------------

The match error is measured for the foreground and the background vector of
the pixel's own block (bx, by). For a vector (vx, vy) the half-vectors toward
the next and the previous frame are::

   hx_next = clamp(vx >> 1, -31, 31)      hx_prev = clamp(vx - (vx >> 1), -31, 31)
   hy_next = clamp(vy >> 1, -12, 12)      hy_prev = clamp(vy - (vy >> 1), -12, 12)

so for an odd vector hx_prev is one more than hx_next (for vx = -3, hx_prev
is -1 and hx_next is -2). With
P(c, l) and N(c, l) the previous and next luma at column c of running line l
of the frame::

   yp = clamp(y - hy_prev, 0, H-1)
   yn = clamp(y + hy_next, 0, H-1)
   ME = sum over k in {-1, 0, 1} of |P(x + 32 - hx_prev + k, yp) - N(x + 32 + hx_next + k, yn)|

ME lies between 0 and 3069, so the 12-bit match error never saturates, and
the columns lie between 0 and 191. The penalty is::

   pen = min(255, (ME * MATCH_GAIN) >> 8)

5.6 Decision
------------

The class scores are::

   s_0 = n_0 - pen_fg        (foreground)
   s_1 = n_1 - pen_bg        (background)
   s_2 = n_2                 (cover)
   s_3 = n_3                 (uncover)

The label is the smallest c whose score is the largest, so ties go foreground,
background, cover, uncover. The weight is that score scaled to 6 bits and
rounded half up::

   weight = (max(0, s_label) * 63 + 128) >> 8          (0 to 63)
   mask   = label * 64 + weight

From release 1.3, with OCCLUSION_OFF set in the configuration of the pixel's
frame, a label of 2 (cover) or 3 (uncover) leaves as 1 (background) with
the weight above, so the converter's interpolator is never given a
one-sided label. The field is taken at stage 9 with MATCH_GAIN and carried
to stage 13 beside the label, so the latency and the mask register are
unchanged. Foreground and background masks, and every mask with the field
clear, are as in release 1.2.

6. Registers
============

The register map, the reset values and the APB transfers are given in the
Sechelt-OMR interface description, section 3.

7. Memories and slot schedules
==============================

The seven macros are listed below. All are clocked by ``clk`` and sit behind
wrappers.

=================================  ====================  ===============  ==============================
Instance                           Macro                 Size (um)        Use
=================================  ====================  ===============  ==============================
u_win_prev_even, u_win_prev_odd    fakeram_256x128       16.72 x 84.0     previous-frame luma window
u_win_next_even, u_win_next_odd    fakeram_256x128       16.72 x 84.0     next-frame luma window
u_guide_line0, u_guide_line1       fakeregfile_128x64    8.36 x 33.6      guide line delays, 1R1W
u_records                          fakeram7_128x64       16.72 x 21.6     block records, 8 rows of 16
=================================  ====================  ===============  ==============================

A 128-bit window word holds 12 pixels (two stream words), so a luma line is
16 words, the even words in one bank and the odd in the other, at address
(running line mod 32) x 8 + word / 2. A fetch for one vector of one 8-pixel
block segment reads the 10 pixels that the 3-pixel SAD needs, and these always
lie in one even and one odd word, so each fetch is one read of each bank. The
foreground fetch follows the block's first launch by one cycle and the
background fetch by two, so 2 of every 8 cycles read and the other 6 can write.
A line needs 8 writes per bank, against 96 write cycles in the 128 cycles of a
pass, twelve times the average rate.

The record SRAM holds a record at (running block row mod 8) x 16 + column. At
each block start the column that enters the window at the next block is read,
``TAP_ROWS`` records with their rows clamped to the frame, followed by one
read of the next block's own vectors. In the last blocks of a pass the
entering column is a clamped copy and needs no read, so the first columns of
the next pass are preloaded in its place. With the 3x3 grid the reads take 4
of the 8 cycles after each block start, 64 per line, and the records arrive
at 2 per line into the other 64 cycles.

Each line delay reads column x+1 at the edge after guide pixel x enters and
writes column x at the same edge, so a read and a write never meet on one
address. The ``fakeram`` views are typical-only, so figures that rest on them
are estimates.

8. Floorplan
============

8.1 Size and tap grid
---------------------

The block was synthesized and placed at the 4x4 and at the 3x3 tap grid
(run r01), with the counts below. Placed cells are standard cells after the
placement resizer, with well-tap and end cap cells and without macros.

=====  =================  ============  ===========
Grid   Synthesized cells  Placed cells  Placed area
=====  =================  ============  ===========
4x4    73,366             76,082        9,808 um2
3x3    53,347             55,749        7,192 um2
=====  =================  ============  ===========

Each ``omr_tap`` synthesizes to about 2,450 cells and 290 um2, against a first
estimate of 1,800 cells. ``TAP_COLS`` and ``TAP_ROWS`` are set to 3, because
the 3x3 grid gives the placed count nearest 49,000 (runs r01 and r02), and no
smaller grid is allowed.

The first estimate of about 49,000 placed cells was made for 16 taps at
1,800 cells each. The measured split replaces it as the planned size of the
block, with every unit at its full function. The split below comes from the
two grids of run r01. A tap places about 2,900 cells, its own 2,450 and its
share of the fan-out buffers and the wider class sums.

=================================  ============  ================================
Part                               Placed cells  Basis
=================================  ============  ================================
kernel taps, 9 of about 2,900      26,100        r01, 4x4 less 3x3, over 7 taps
window store, match error, guide,  29,650        r01, 3x3 less the taps
label store, decision, control
planned size, 3x3 grid             about 55,750  r01
=================================  ============  ================================

The clock tree and the hold repair add buffers on top of this size. They are
reported as their own figure, and section 8.6 keeps the scan chains from
adding most of them.

8.2 Outline
-----------

Utilization is the area of standard cells and macros over the core area. The
outline is sized from the first 3x3 placement (run r02) at 53% utilization,
with a square core of whole rows and sites. The derivation is given below.

=================  ==================  ======================================
Item               Value               Source
=================  ==================  ======================================
standard cells     7,192 um2           placed, run r02
macros             6,541 um2           seven SRAMs
placed area        13,733 um2          sum of the two
core area at 53%   25,911 um2          placed area / 0.53
core side          160.92 um           596 rows of 0.27 um, 2,980 sites of
                                       0.054 um
core               1.08 to 162.00 um   four rows in from each die edge
die                163.08 x 163.08 um
=================  ==================  ======================================

The square root of 25,911 um2 is 160.97 um. The nearest whole number of rows,
596, gives a side of 160.92 um, which is also a whole number of sites, and the
resulting core of 25,895 um2 holds the r02 placed area at 53.0%.

Run r03 placed the same design on this outline. It measured 53.0%
utilization, 55,732 placed cells and a worst setup slack of +19.7 ps at SS in
``func``, with the flow constraints, ideal clocks and estimated wire
parasitics. The slack is an estimate, because the SRAM views are
typical-only. The project's target check requires 52 to 54% utilization on
the placed database.

8.3 Macros
----------

The SRAM pins are on M4 along one long edge, so every SRAM stands upright (R0
or MY) with that edge facing its logic. A script places the macros from the
core edges by the rules below, so a new outline moves them with it.

* The four window banks stand on the south core edge, starting at the west
  core edge, as two facing pairs, one per frame. Each pair is an MY bank with
  its pins facing east, a 14 um channel and an R0 bank with its pins facing
  west. The channel holds that frame's write packing, read registers and
  alignment shifter. The previous-frame pair lies west of the next-frame
  pair, back to back.
* The two guide line delays are stacked on the west core edge above the
  window banks, MY with their pins facing east, beside the guide pins.
* The record SRAM stands on the north core edge with its west side at 25% of
  the core width, MY with its pins facing east toward the taps, beside the
  label pins.

The macro placement puts the macro pins on their routing tracks, which lifts
the banks 0.024 um above the core edge. The positions that the rules give on
the present outline are listed below.

=================  ======  ================  ================
Instance           Orient  Lower left (um)   Upper right (um)
=================  ======  ================  ================
u_win_prev_even    MY      1.080, 1.104      17.800, 85.104
u_win_prev_odd     R0      31.800, 1.104     48.520, 85.104
u_win_next_even    MY      48.520, 1.104     65.240, 85.104
u_win_next_odd     R0      79.240, 1.104     95.960, 85.104
u_guide_line0      MY      1.080, 85.104     9.440, 118.704
u_guide_line1      MY      1.080, 118.704    9.440, 152.304
u_records          MY      41.310, 140.400   58.030, 162.000
=================  ======  ================  ================

The match-error logic sits north of the pairs, between the two frames'
shifters. The two pairs span 94.9 um of the width, so south of y = 85.1 um the
logic shares the remaining 66 um strip at the east. The tap columns fill the
northeast and that strip, with the class sums east of them and the decision
logic at the east edge beside the mask pins. The APB registers and the
configuration crossing sit at the south edge east of the window banks, beside
the APB pins.

8.4 Pins
--------

The pins are placed by a script from the macro positions, on M6 on the west
and east edges and on M5 on the south and north edges. The sides and the
ranges allowed on each are given below.

=====  ===================================  =================================
Side   Ports                                Range
=====  ===================================  =================================
west   ``luma_prev_*``, ``luma_next_*``     1.0 um above the south die edge
                                            to 1.0 um below the bank tops
west   ``guide_*``                          beside the two line delays
north  ``label_*``                          the record SRAM's width and 10 um
                                            on each side
east   ``mask_*``                           0.45 to 0.55 of the die height
south  ``clk``                              one pin at the middle of the
                                            previous-frame channel
                                            (x = 24.8 um)
south  ``apb_*``, ``pclk``, ``presetn``,    2 um east of the window banks to
       ``rst_n``, ``test_mode``,            2 um from the east die edge
       ``scan_*``
=====  ===================================  =================================

The luma pins lie beside the previous-frame even bank, and luma reaches the
channels on M6 over the banks.

8.5 Sliced registers
--------------------

Every kernel-tap, class-sum and match-error pipeline register is placed by a
rerunnable script in bit-ordered slices and fixed before global placement.
Each tap has one column, with its bits in order of stage, register name and
bit index. A slot is as wide as the widest SDFH scan flop, so resizing in
place never reaches the next slot. The regions follow from the macro
positions.

* The tap columns are laid out in bands as tall as the longest tap column,
  first north of the window banks from 8 um east of the record SRAM, and then
  in the east strip from 4 um east of the banks. Both end 24 um from the east
  core edge. The column pitch is the widest at which the bands hold every
  tap.
* The class sums take one column 4 um east of the tap region.
* The foreground and background match errors take one column each, north of
  the banks at the middle of the two channels (x = 48.5 um), from 2 to 40 um
  above the banks.

At the 3x3 grid 1,542 registers are sliced, and run r03 placed six tap
columns north of the banks and three in the east strip. The floorplan check
fails if any sliced register in the placed or routed database lies more than
1 um from its slot.

8.6 Scan chains
---------------

After the floorplan, every DFFHQN flop of the synthesized netlist is replaced
by the SDFH scan flop of the same drive and VT flavour. The reset
synchronizer stages use the kit's asynchronous-reset flop and stay out of
scan (section 3.3). SDFH has only the inverted output QN, so each scan input
takes the QN of the flop before it and the shifted data inverts at every
flop.

The chains are stitched by location after global placement. The scan flops
are cut into 8 horizontal bands of equal count, bottom to top, one chain per
band, so the chain lengths differ by at most one. Each band is ordered as a
serpentine through stripes of equal count, starting on the side nearer its
``scan_in`` pin. A chain never ends on a synchronizer first stage, because
``scan_out`` would then carry a metastable bit. Each ``scan_out`` is driven
by a buffer from the last flop of its chain. The RTL leaves ``scan_in`` open
and ties ``scan_out`` to 0, so the chains exist only in the netlist from
placement on.

Once the clock tree is built, each chain is ordered again within its own
flops, so the chain lengths are kept. A hop between two flops carries the skew
between their leaf buffers with almost no logic in between, and in run r05
about 2,000 hold buffers were added on scan inputs. The flops of one leaf net
therefore follow each other, the leaf groups follow their mean position along
the first order, and the APB domain, which hangs below the test clock mux,
forms one run at the head of each chain that holds APB flops. A chain then
changes leaf net about 700 times in all instead of about 3,300, and passes
between the two clock branches at most once. Every chain ends on a ``clk``
flop, because ``scan_out`` is timed on ``clk`` and a ``pclk`` flop there would
be an unsynchronized crossing in the functional mode. Only the buffers that
serve the ``scan_out`` path alone move to the new last flop.

8.7 Power grid
--------------

The power grid runs from M1 to M9, with the supply pins on M9. Its layers are
listed below. Straps come in VDD and VSS pairs, and the pitch is that of one
pair.

=====  ==========  ========  =======  =============================================
Layer  Direction   Width     Pitch    Use
=====  ==========  ========  =======  =============================================
M1     horizontal  0.018 um  0.54 um  rails along the rows
M2     horizontal  0.018 um  0.54 um  rails along the rows
M5     vertical    0.12 um   5.4 um   straps, at 2.16 um over the window banks
                                      and the line delays
M6     horizontal  0.288 um  5.4 um   straps
M7     vertical    0.544 um  10.8 um  straps for the vias from M6 to M8, at 5.4 um
                                      over the line delays
M8     horizontal  2.0 um    6.0 um   straps
M9     vertical    2.0 um    6.0 um   straps and supply pins
=====  ==========  ========  =======  =============================================

The SRAM supply pins are M4 stripes along each macro, reached by M5 straps
over the macro within a 1 um halo. The window banks draw the most current, so
their M5 straps are at 2.16 um rather than 5.4 um. The line delays sit on the
west edge, farthest from the bumps, with 6.7 mW each in the drop analysis, so
they have the same M5 straps and an M7 pair of their own at 5.4 um.

M8 and M9 carry no signals. Their straps are at the kit's maximum width of
2.0 um with the 1.0 um spacing of wide metal, because the drop of the first
grid (1.6 um straps at 21.6 um) came mostly from current spreading sideways
between the bumps on M8 and M9 and then on M5 to M7 (run r08 record). The stock
via arrays break the V6 and V8 spacing rules, so the grid widens their cut
pitch to 0.078 um on V6 and 0.114 um on V8. Signals route on M2 to M7, and
clock nets on M4 to M7.

8.8 Spare cells
---------------

Spare cells let a later functional fix of a few dozen gates and a few flops
be made in the metal layers alone. They stand in clusters over the
standard-cell area, each within reach of the registers around it, and are
placed by ``flow/scripts/spares.tcl`` once detailed placement has made every
cell legal. Spares take free sites only, so no logic cell moves for them.

A cluster serves a change whose new gates lie within 20 um of the registers
that they feed, so every register must have a cluster within 20 um. The core
is cut into a grid of 7 x 7 square tiles of 22.99 um, the fewest whose side
is at most 24 um. Every tile that holds a register gets one cluster, aimed
at the centroid of its registers. A tile whose registers all lie within
16 um of another tile's centroid gives up its cluster, taken in order of
fewest registers first. This saves the second cluster where a window bank
channel crosses two tiles. The 4 um between 16 um and the reach is left for
the spread of a cluster's cells around its aim point.

The mix of one cluster is given below. It is sized for a change of up to
40 gates and 6 flops in one unit, which two or three clusters hold. On the
placement of run r19, 84% of the registers have two to four clusters within
20 um, every register has one, and the second-nearest cluster is at most
35.6 um away. The cells are of the LVT flavour, the main one of the block,
and of drives that synthesis may use, since the ``xp`` drives are barred.

============  =====  ===================================================
Cell          Count  Use
============  =====  ===================================================
NAND2x1       2      two-input gates, and any function with inverters
NOR2x1        2
AOI21x1       1      and-or and or-and logic in one stage
OAI21x1       1
AOI22x1       1
OAI22x1       1
XOR2x1        1      parity, comparators and counter bits
XNOR2x1       1
INVx1         2      inverters and buffers of two sizes, for polarity and
INVx3         1      for loads up to a long net
BUFx2         1
BUFx4         1
DFFHQNx1      2      flops for a new state bit or a retimed signal
TIELOx1       1      ties, which also give an ECO either constant
TIEHIx1       1
total         19
============  =====  ===================================================

Every spare input is tied in its own cluster. The inputs of the NAND2,
AOI21, AOI22 and XNOR2 gates go to the TIEHI cell and all others to the
TIELO cell, flop data and clock pins included, so both tie cells carry
loads. Outputs are left open. The spares and their tie nets are
``dont_touch``, so no repair uses or removes them. A spare flop's clock is
tied low, so the tree builder does not see it, and DFFHQNx1 has no scan
pins, so no spare joins a scan chain.

Spares keep out of the following areas, where the flow needs free sites
later.

=========================  =============================================
Area                       Keep-out
=========================  =============================================
macros                     2 um around each, its 1 um halo and a row of
                           hold buffers at the SRAM pins
slice columns              1 um around the sliced registers of each
                           column
core edge                  3 um, for the port buffers
clock trunk                3 um on each side of its path, from the clock
                           pin up the previous-frame channel and across to
                           the tap point at the centroid of the core flops
                           (section 9)
=========================  =============================================

On the placement of run r19 this gives 35 clusters and 665 cells, 1.17% of
the 56,629 placed cells and 78 um2, or 0.3% of the core area. The farthest
register lies 18.1 um from a cluster. The project's target check holds the
placed and routed database to the mix of every cluster, to the 20 um reach,
to 5 um between a cluster's cells and its centre, to 0.5 to 2% of the placed
cells, to the keep-outs of the slice columns and macro halos, and to the
tie-off and ``dont_touch`` rules above.

9. Clock structure and timing budget
====================================

The clock enters on the south edge near the southwest corner (section 8.4),
and most flops sit in the east. A scripted trunk of large buffers on M5 to M7
carries the clock from the pin to a tap point at the centroid of the register
mass, and the tree is built below it with every net behind a clock gate
listed. Clock gates are placed with their
register groups, and gated branches are balanced against the free ones after
the tree is built. The SRAM clock pins are joined to the tree after it is
built, about 50 ps ahead of their registers, which covers the SRAMs' 50 ps
input hold without buffers.

In test mode the APB domain runs on ``clk`` through the clk leg of the test
clock mux. That leg gets its own tap on the tree, with a repeater at least
every 40 um from the tap to the mux, and balance buffers on it bring the APB
domain's groups (its free flops and the flops of each clock gate) level with
the free core flops in test mode, at SS and at FF together: the leg's count
and flavour of balance buffers are those that leave the worst group nearest
to the free core flops at the worse of the two corners. The functional mode
does not see them. The tree is timed with its
wires on M5, and clock nets are routed on M4 to M7, whose resistance per um
is at most that of M5.

The clock budget is derived below.

=================================  ========  =================================
Item                               Limit     Allotment
=================================  ========  =================================
insertion delay, core flops        350 ps    trunk 140, tree 180, margin 30
skew, core flops                   80 ps     clock gate imbalance at most 25
port registers from mean arrival   30 ps
=================================  ========  =================================

Every figure of the table holds in both modes, at SS and at FF. In
``func`` the core flops are the flops on ``clk``, and the APB domain on
``pclk`` is judged against its own mean. In ``shift`` every flop runs on
``clk``, so skew, clock gate imbalance and port register offset are taken
over every flop, the APB domain included. The SRAM clock lead of 25 to 75 ps
holds in both modes. ``scripts/clock_report.tcl`` judges each figure on the
routed database in each mode at each corner.

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with extracted parasitics, 5% OCV on cells and nets and 10% on the
typical-only SRAMs. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
both modes. Port delays count from the mean clock arrival at the registers.
The budgets are given below.

==========  =====  ===========  ============
Ports       Mode   Input delay  Output delay
==========  =====  ===========  ============
luma_*      func   0.55 ns      0.55 ns
guide_*     func   0.45 ns      0.45 ns
label_*     func   0.40 ns      0.40 ns
mask_*      func                0.35 ns
apb_*       func   5.0 ns       5.0 ns
scan_*      func   40%          40%
all ports   shift  40%          40%
==========  =====  ===========  ============

The driving cell is ``BUFx2_ASAP7_75t_L`` and the output load 5 fF. Crossings
between ``clk`` and ``pclk`` and the reset inputs carry a maximum delay of
1.0 ns. In ``shift``, ``test_mode`` is 1 and ``scan_en`` is left free, so that
both shift and capture paths are timed, including capture between the two
domains, which share ``clk`` in test mode. SLVT cells are at most 35% of the
cell count, and LVT is the main flavour.

10. Power
=========

The supply is assumed to come from the chip's bumps, 16 um pads at a 50 um
pitch for each rail, with a bump of each rail over the window banks. Static IR
drop is analysed with feed points spread on the M9 straps under each pad. The
limit is 3% per rail, 21 mV at the typical 0.7 V. The estimate is 3.5 mW for
each window bank, 1.2 mW for each 128x64 macro and about 25 mW of logic, about
43 mW in all, or about 2.3 W/mm2 over the window banks. Logic power is measured
on the testbench's workload run.

The feed plan places the VDD bumps at 25, 75 and 125 um and the VSS bumps at
50, 100 and 150 um in x and in y, so each rail has a bump every 50 um in both
directions. Feed points are set on every M9 strap of the rail under each
16 um pad, three points to a strap (``scripts/power_sources.py``).

Sign-off adds a fixed power to the power that each macro's view gives on the
workload. A window bank's view gives 2.83 mW, so 0.7 mW is added to each to
reach the 3.5 mW assumed here. The views of the 128x64 macros already give
more than the 1.2 mW assumed, 5.5 mW for each line delay and 2.85 mW for the
record SRAM, and nothing is added to them. The drop is therefore analysed
with 28.0 mW of macros against the 17.6 mW assumed here, because the three
128x64 macros are still taken at their views' 13.9 mW rather than 3.6 mW.
