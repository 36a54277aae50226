..
   ===========================================================================
   interface.rst -- Sechelt-OMR ports, registers and their timing
   ===========================================================================

####################################
Sechelt-OMR interface description
####################################

1. Design
=========

The block ``omr`` takes four input streams and returns one mask stream, all
on ``clk``, and is configured through an APB slave on ``pclk``. The two luma
streams carry the previous and the next frame, the guide stream carries the
full-resolution YCbCr image of the strip, and the label stream carries the
motion estimator's block records. Every pixel of the strip gets one mask, and
the masks of a frame leave in raster order. The mask values are defined in the
Sechelt-OMR block specification, section 5, and the clock periods in its
section 3.1.

1.1 Terms
---------

The following terms are used in both documents.

=================  ==========================================================
Term               Meaning
=================  ==========================================================
strip              128 pixels across (x = 0 to 127), 16 blocks of 8 pixels
frame              H = 8 x HB lines of the strip (y = 0 to H-1)
block              8 x 8 pixels, so block (bx, by) holds x = 8bx to 8bx+7
                   and y = 8by to 8by+7
luma line          192 pixels (column c = 0 to 191), the strip with 32 pixels
                   of margin on each side, so c = x + 32
item               one luma word, guide pixel or block record
running line       line count from the START command that runs on across
                   frames, so line y of frame F is running line base(F) + y
running block row  running line divided by 8
pass               the 128 mask computations of one output line
launch             the cycle in which one mask computation enters the pixel
                   pipeline
idle edge          a ``clk`` edge at which a stream transfers nothing
=================  ==========================================================

2. Interfaces
=============

2.1 Ports
---------

The ports are listed below. Every port is timed on ``clk`` except the APB
group, which is timed on ``pclk``.

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
clk                in   1      core clock
rst_n              in   1      core reset, active low
luma_prev_data     in   64     previous-frame luma word
luma_prev_valid    in   1      word offered
luma_prev_ready    out  1      word accepted at the edge
luma_next_data     in   64     next-frame luma word
luma_next_valid    in   1      word offered
luma_next_ready    out  1      word accepted at the edge
guide_data         in   32     guide pixel
guide_valid        in   1      pixel offered
guide_ready        out  1      pixel accepted at the edge
label_data         in   64     block record
label_valid        in   1      record offered
label_ready        out  1      record accepted at the edge
mask_data          out  8      mask byte
mask_valid         out  1      mask present this cycle
pclk               in   1      APB clock
presetn            in   1      APB reset, active low
apb_addr           in   12     byte address (PADDR)
apb_sel            in   1      select (PSEL)
apb_enable         in   1      access phase (PENABLE)
apb_write          in   1      write (PWRITE)
apb_wdata          in   32     write data (PWDATA)
apb_rdata          out  32     read data (PRDATA)
apb_ready          out  1      transfer complete (PREADY)
apb_slverr         out  1      error response (PSLVERR)
test_mode          in   1      scan test mode
scan_en            in   1      scan shift enable
scan_in            in   8      scan chain inputs
scan_out           out  8      scan chain outputs
=================  ===  =====  ===============================================

A transfer takes place on a rising ``clk`` edge at which valid and ready are
both high. A source may withdraw valid before its item is taken and offer the
same item later. The mask has no ready, because the interpolator takes one mask in
every cycle. Every input is registered at the port with no logic ahead of the
register. Every ready, ``mask_valid``, ``mask_data`` and ``apb_ready`` comes
from a register through at most its reset gate. No port has a skid buffer.

2.2 Word formats
----------------

The stream words are laid out as below. Unused bits are written as zero and
ignored on input.

======  =====  ============================================
Stream  Bits   Content
======  =====  ============================================
luma    59:0   six 10-bit pixels, the leftmost in bits 9:0
luma    60     first word of a frame
guide   9:0    Y
guide   19:10  Cb
guide   29:20  Cr
guide   30     first pixel of a frame
label   59:0   block record, below
label   60     first record of a frame
mask    5:0    weight
mask    7:6    label
======  =====  ============================================

A luma frame is H lines of 32 words in raster order, so word w of a line holds
columns 6w to 6w+5. A guide frame is H lines of 128 pixels in raster order. A
label frame is HB block rows of 16 records, left to right and top to bottom.

The block record is laid out as follows. Vectors are two's complement in whole
pixels and point from the previous to the next frame.

=====  =======  ====================
Bits   Name     Content
=====  =======  ====================
7:0    fg_x     foreground vector, x
13:8   fg_y     foreground vector, y
21:14  bg_x     background vector, x
27:22  bg_y     background vector, y
29:28  label    block label
39:30  mean_y   mean Y of the block
49:40  mean_cb  mean Cb of the block
59:50  mean_cr  mean Cr of the block
=====  =======  ====================

Labels are coded 0 foreground, 1 background, 2 cover and 3 uncover, both in
the record and in the mask.

2.3 Frame markers
-----------------

Frame boundaries are counted, not taken from the markers. After the START
command each stream discards items up to its first item that carries a frame
marker, which opens frame 0 of that stream. From then on a frame of a stream
ends after its count of items (32 x H luma words, 128 x H guide pixels or
16 x HB records, with H of that frame), and the next item opens the next
frame.

A misplaced marker changes nothing in the data path. A marker on any item
other than the first of a frame is ignored, and so is a missing marker on the
first item of a frame. Either sets that stream's bit of
``STATUS.MARKER_ERROR``, which stays set until the core is reset.

3. Registers
============

3.1 Register map
----------------

The APB registers are listed below. Addresses are byte addresses, and address
bits 1:0 are ignored. Bits not listed read 0 and are ignored on write.

=======  ===========  ====  ===============================================
Address  Name         Type  Fields
=======  ===========  ====  ===============================================
0x000    CONTROL      W     0 COMMIT, 1 FLUSH, 2 START (reads 0)
0x004    STATUS       R     listed below
0x008    BLOCK_ROWS   RW    8:0 HB, frame height in block rows
0x00C    EDGE_GAIN    RW    7:0 EDGE_GAIN
0x010    MATCH_GAIN   RW    7:0 MATCH_GAIN, 8 OCCLUSION_OFF (release 1.3)
0x020    BREAKPOINT0  RW    9:0 POS, 23:16 LEVEL, 31:24 SLOPE
0x024    BREAKPOINT1  RW    as BREAKPOINT0
0x028    BREAKPOINT2  RW    as BREAKPOINT0
0x02C    BREAKPOINT3  RW    as BREAKPOINT0
=======  ===========  ====  ===============================================

The STATUS bits are listed below.

====  ============  ==========================================================
Bit   Name          Set while
====  ============  ==========================================================
0     BUSY          a command is in flight (section 4.1), or the core has
                    left reset and its reload has not yet arrived
1     SWITCHED      the last COMMIT has reached a frame (section 4.2)
2     LINE_PENDING  a frame's last line waits to be emitted (section 4.5)
3     RUNNING       the START command has taken effect since the last core
                    reset
7:4   MARKER_ERROR  a misplaced marker has been seen (section 2.3): bit 4
                    luma_prev, bit 5 luma_next, bit 6 guide, bit 7 label
8     CORE_RESET    the core is in reset, or its reload after a reset has not
                    yet arrived in ``clk`` (section 5.3)
====  ============  ==========================================================

STATUS bits other than BUSY come from ``clk`` through synchronizers and lag
by up to three ``pclk`` cycles.

OCCLUSION_OFF came with release 1.3 and is a configuration field like the
others. With it set in the configuration of a pixel's frame, a mask whose
decision is cover (2) or uncover (3) leaves with the label background (1)
and the weight that the decision gave it. Foreground and background masks
are unchanged, and with the field clear every mask is as in release 1.2.
Release 1.2 has no such field, and there bit 8 of MATCH_GAIN reads 0.

A ``CONTROL`` write with several bits set performs the first of COMMIT, START
and FLUSH that is set and ignores the others. A write to STATUS is ignored and
completes without an error. A START while RUNNING is set changes nothing. HB must be 2 or more, and masks
are undefined below that.

3.2 Reset values
----------------

The reset values are given below. They are also the committed set after
power-up (section 5.2).

============  ==========  =================================
Register      Reset       Meaning
============  ==========  =================================
BLOCK_ROWS    270         2160 lines
EDGE_GAIN     32
MATCH_GAIN    16          OCCLUSION_OFF 0
BREAKPOINT0   0x10FF0010  POS 16, LEVEL 255, SLOPE 16
BREAKPOINT1   0x089F0070  POS 112, LEVEL 159, SLOPE 8
BREAKPOINT2   0x045F00F0  POS 240, LEVEL 95, SLOPE 4
BREAKPOINT3   0x011F01F0  POS 496, LEVEL 31, SLOPE 1
============  ==========  =================================

3.3 APB transfers
-----------------

A transfer follows the AMBA APB protocol. Because the inputs are registered
at the port, ``apb_ready`` rises two ``pclk`` edges after the access phase
begins and stays high for one cycle. A transfer to an address not listed
completes with ``apb_slverr`` high, reads 0 and writes nothing.

4. Operation
============

4.1 Commands
------------

Software writes the configuration registers and then ``CONTROL.COMMIT``. A
COMMIT copies the registers into the committed set, and only the committed
set ever reaches the core, so a register write takes effect only through a
later COMMIT. The committed set is written only by a COMMIT and by the
power-up reset.

Commands cross into ``clk`` one at a time, and ``STATUS.BUSY`` is set while
one is in flight. Besides COMMIT, FLUSH and START written by software, the
block sends a RELOAD of the committed set after every core reset
(section 5.3), which is in flight like any other command. Section 6 gives
what happens to an access that meets a command in flight.

The START command opens the streams. After it, each stream aligns itself to
its own first frame marker (section 2.3).

4.2 Frame configuration
-----------------------

The configuration of a frame is chosen once, in the first cycle after START
in which the first item of that frame is offered on any of the four streams
while the frame's slot is free, whether or not the item is taken then. It is
used for the whole frame on every stream and in every mask of it. The chosen
set is the one carried by the last COMMIT or RELOAD to have arrived in ``clk``
before that cycle, so a COMMIT that arrives in that cycle applies to the next
frame to open.
From release 1.3 the set includes OCCLUSION_OFF, which is chosen with the
rest of it.

The block holds the configurations of two frames, one slot for even and one
for odd frames. A stream that reaches the first item of frame F while the
slot is still held by frame F-2 waits with its ready low until every pass of
frame F-2 has been launched.

``STATUS.SWITCHED`` is cleared by a core reset and when a COMMIT arrives in
``clk``, and set when the first mask of a frame that uses the set of the last
COMMIT or RELOAD to arrive is launched.

4.3 Passes and mask timing
--------------------------

Flow control happens only at the input ports, and the mask output never
stalls. Each guide line that enters drives the pass that emits the previous
line in stream order, so the last line of a frame is emitted while the next
frame's first line enters. A guide line whose previous line has already been
emitted (the first line after START, or the first line after a flush) drives
a pass that emits nothing.

During the pass of line y driven by guide line y+1, the mask of pixel (x, y)
is launched on the edge that accepts guide pixel (x+1, y+1), for x = 0 to 126.
The mask of pixel (127, y) is launched on the edge after the one that accepts
guide pixel (127, y+1). Guide pixel (0, y+1) launches nothing. The mask of
(x, y) is loaded into the mask output register 14 edges after its launch.

The latency of a mask is the number of edges from the edge that transfers
guide pixel (x, y+1) to the edge that loads mask (x, y) into the output
register. With no gap in the guide stream it is 15. A gap of g idle edges
between the transfers of (x, y+1) and (x+1, y+1) makes it 15 + g, so the guide
source must leave at most 5 idle edges between two pixels of a line for the
latency to stay within 20. With a longer gap the mask is loaded 14 edges after
the transfer of (x+1, y+1). For the last line of a frame the latency counts
from the next frame's line 0, and after a flush it does not apply.

4.4 Line admission
------------------

The first pixel of guide line k of frame F (running line base(F) + k) is
accepted only when all of the following hold, so that a pass that has started
always completes:

* if k is 1 or more, both luma streams have completed running line
  base(F) + min(k + 11, H - 1)
* the label stream has completed running block row
  base(F)/8 + min(k/8 + 2, HB - 1)
* frame F holds its configuration slot (section 4.2)
* no flush pass is running (section 6)

While the next line is not admitted, pixel 127 of the current line can be
accepted only on alternate edges, because ``guide_ready`` for the following
edge is loaded before it is known whether pixel 127 transfers. The guide
source must then leave at most 4 idle edges before pixel 127 for the latency
bound of section 4.3 to hold. If a FLUSH arrives in the cycle that ends with
the edge accepting the next frame's guide pixel (0, 0), pixel 1 is refused at
the following edge.

How far the luma and label streams can run ahead of the passes is given in
the Sechelt-OMR block specification, section 4.3.

4.5 Flush
---------

``STATUS.LINE_PENDING`` is set while a frame's last line has entered in full
and the pass that emits it has not started. A FLUSH that arrives while it is set runs a flush
pass, which emits that line with one launch in every cycle and no guide input,
and clears it. Software must see ``LINE_PENDING`` set before writing FLUSH.

4.6 Throughput
--------------

With every input valid in every cycle, passes follow each other with no idle
cycle, also across frame boundaries, so masks leave at one per cycle. The
workload run of the testbench must measure at least 980 masks per 1000 cycles
from the first mask to the last.

5. Resets
=========

5.1 Reset at the ports
----------------------

Every ready, ``mask_valid`` and ``apb_ready`` is gated at the port by its
domain's reset, so it falls in the same instant as the reset pin and no port
accepts a transfer on the first edge of a reset, even with the clock stopped.
Both clocks must run while a reset is asserted, for at least 4 cycles of the
domain's own clock. Resets that overlap must overlap for at least 4 ``pclk``
cycles. An APB access that begins in the 2 ``pclk`` cycles after ``presetn``
rises waits with ``apb_ready`` low until the APB domain has left reset, and
then completes as usual.

5.2 Power-up
------------

When both resets are asserted together for at least 4 ``pclk`` cycles, the
APB registers and the committed set take the reset values of section 3.2. As
after every core reset, the block then sends one RELOAD, here of the default
set, and STATUS reads BUSY and CORE_RESET until it has arrived, within 8 ``pclk``
cycles of the later release. No other command is sent. Every
stream ready stays low until START.

5.3 Core reset
--------------

A core reset alone (``rst_n``) loses the masks in flight and every line and
record that the block holds. The APB registers and the committed set are
kept. After the release the block sends a RELOAD of the committed set, and
every ready stays low until a START has arrived in ``clk`` after that reload.
Uncommitted register writes therefore never reach the core through a reset.

Software must restart all four sources at the first item of one frame and
then write START, so that all streams resume on one common frame.

5.4 APB reset
-------------

An APB reset alone (``presetn``) returns the APB registers to their reset
values. The committed set and the configurations held in the core are kept,
and the reset sends no command. A transfer that would complete at the first
``pclk`` edge after ``presetn`` falls still takes effect (section 6), so after
an APB reset that cut a COMMIT short, software writes the set and COMMIT
again.

6. Ordering and collisions
==========================

The outcome of every case where two requests can meet on one address or
resource is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Luma write to a window-store bank and a fetch from that bank in one
       cycle
     - The fetch is performed. The write waits for the next cycle without a
       fetch, which can hold ``luma_prev_ready`` or ``luma_next_ready`` low.
   * - Record write and record read in one cycle
     - The read is performed. The write waits, which can hold
       ``label_ready`` low.
   * - Line-delay read and write of one column
     - They never meet in one cycle (Sechelt-OMR block specification,
       section 7).
   * - APB write to a configuration register while a command is in flight
     - The write completes at once. A COMMIT in flight carries the set fixed
       at its own write, which the new write does not change.
   * - ``CONTROL`` write while a command is in flight
     - The write waits with ``apb_ready`` low until the command in flight is
       done, and then starts its own command.
   * - RELOAD after a core reset and a ``CONTROL`` command
     - The RELOAD is sent before every command written after the core
       requested it.
   * - ``CONTROL`` write while the core is in reset
     - The write waits only for a command still in flight, as at any time,
       and sends no command. A COMMIT updates the committed set, which the
       RELOAD then carries. A FLUSH or START is discarded.
   * - Any other APB access while the core is in reset
     - The access completes normally.
   * - APB reset during an APB transfer
     - ``apb_ready`` falls with ``presetn`` and the transfer does not
       complete at the port. The APB registers and the command handshake
       see the reset from the first ``pclk`` edge after ``presetn`` falls,
       and the registers read their reset values from the second. A write
       that would complete at that first edge therefore still takes effect,
       and a CONTROL write then sends its command whole, so software must
       take a CONTROL write cut short by ``presetn`` as possibly done. A
       CONTROL write whose ``apb_ready`` has risen has already sent its
       command, which completes once.
   * - APB reset and a command in flight
     - The command completes once. The APB registers return to their reset
       values, and the committed set is kept.
   * - Core reset and a command in flight
     - The command is lost. The set of a lost COMMIT is already in the
       committed set, so the RELOAD carries it.
   * - COMMIT and the first item of a frame on any stream
     - The frame uses the set that had arrived in ``clk`` before the cycle in
       which its configuration is chosen (section 4.2). A COMMIT that arrives
       in that cycle or later applies to the next frame to open.
   * - Two or more streams open the same frame in one cycle
     - The frame gets one configuration.
   * - FLUSH and the first guide pixel of the next frame
     - Whichever arrives first emits the pending line. If both arrive in one
       cycle, the guide line drives the pass, the FLUSH does nothing, and
       pixel 1 is refused at the next edge, so a line is never emitted
       twice.
   * - FLUSH while ``LINE_PENDING`` is clear
     - The FLUSH does nothing.
   * - Next guide line and a running flush pass
     - The guide line enters when the flush pass has launched its last mask.
