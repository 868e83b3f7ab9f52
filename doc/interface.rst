Interface of the disk registration engine
=========================================

The engine ``dre`` has four interfaces: a pixel input on ``clk_pix``, a result output on
``clk_core``, a register port on ``clk_cfg`` and the test ports. This page gives what is seen at
the ports, fully enough to build a testbench from it. The processing behind the ports is in the
specification.

Ports
-----

============== ===== ====== ========= ===================================================
Port           Dir   Width  Clock     Meaning
============== ===== ====== ========= ===================================================
clk_core       in    1                core clock, 115 MHz (8.695 ns)
rst_core_n     in    1                core reset, asserted low, asynchronous assertion
clk_pix        in    1                pixel clock, 100 MHz (10.0 ns)
rst_pix_n      in    1                pixel reset, asserted low
clk_cfg        in    1                register clock, 20 MHz (50.0 ns)
rst_cfg_n      in    1                register reset, asserted low
pix_valid      in    1      clk_pix   a pixel is present
pix_data       in    12     clk_pix   pixel count
pix_sof        in    1      clk_pix   first pixel of a frame (row 0, column 0)
pix_sol        in    1      clk_pix   first pixel of a row (column 0), also with pix_sof
res_valid      out   1      clk_core  a record is offered
res_data       out   64     clk_core  record, all zeros while res_valid is low
res_ready      in    1      clk_core  the reader takes the record in this cycle
reg_req        in    1      clk_cfg   four-phase request
reg_write      in    1      clk_cfg   1 for a write, 0 for a read
reg_addr       in    8      clk_cfg   word address
reg_wdata      in    32     clk_cfg   write data
reg_rdata      out   32     clk_cfg   read data, valid while reg_ack is high after a read
reg_ack        out   1      clk_cfg   four-phase acknowledge
scan_en        in    1      all       scan shift enable, 0 in functional mode
test_mode      in    1      all       test mode, bypasses the reset synchronizers, 0 in functional mode
scan_in        in    10     all       scan chain inputs
scan_out       out   10     all       scan chain outputs, tied to 0 in the RTL
============== ===== ====== ========= ===================================================

All inputs are sampled on the rising edge of their clock. After scan insertion ``scan_out`` is
driven by the last flop of each chain, so in functional mode it follows that flop's state and
carries no meaning. In the RTL it is tied to zero.

Pixel input
-----------

A pixel is transferred in every ``clk_pix`` cycle in which ``pix_valid`` is high. There is no
backpressure. A frame is 256 rows of 256 pixels in raster order. Its first pixel carries
``pix_sof`` and every row's first pixel carries ``pix_sol``. Pixels may come in every cycle, and
frames may follow each other with no idle cycle between the last pixel of one frame and the
``pix_sof`` pixel of the next.

The input FIFO holds 16 pixels. The core empties it faster than the sensor can fill it, so it
overflows only while the core is held in reset, in which case the pixels are discarded and no
overflow is flagged, or if ``clk_core`` runs slower than ``clk_pix``. A pixel that meets a full
FIFO is dropped and sets ``STATUS.FIFO_OVERFLOW``.

The engine checks each frame as it arrives:

* A ``pix_sof`` pixel while the engine is enabled starts a frame. The frame number is the new
  value of ``FRAME_COUNT``.
* A pixel in column 0 without ``pix_sol``, or ``pix_sol`` on another column, is a line error.
* A ``pix_sof`` pixel before the 65,536th pixel of the current frame ends the current frame
  early and starts a new one. The ``pix_sof`` pixel is column 0 of the new frame, so it carries
  ``pix_sol`` and is no line error wherever the old frame stood.
* Pixels after the 65,536th and before the next ``pix_sof`` are discarded and are a line error.

Result output
-------------

One 64-bit record leaves for every enabled window of every frame that is fitted. The records of
a frame leave in window order, and frames leave in the order in which they were captured.
``res_valid`` stays high, and ``res_data`` stays constant, until ``res_ready`` is seen high on a
rising edge. ``res_data`` is all zeros in every cycle in which ``res_valid`` is low. The reader
may hold ``res_ready`` low for as long as it likes. The lane then stops, and frames that find no
free bank are skipped.

======== ============ ==========================================================
Bits     Field        Meaning
======== ============ ==========================================================
63:58    window       window index, 0 to WINDOWS-1
57:44    center_x     center column, unsigned, 8 integer and 6 fraction bits
43:30    center_y     center row, unsigned, 8 integer and 6 fraction bits
29:20    radius       radius, unsigned, 4 integer and 6 fraction bits
19:5     score        peak ring score of the window, unsigned
4        frame_lsb    bit 0 of the frame number
3        range        the fit stopped because the radius left 1 to 8 px
2        outside      the fit stopped because the center left the window
1        singular     the fit stopped on a singular system or a singular matrix
0        fitted       all six passes completed
======== ============ ==========================================================

Exactly one of bits 3 to 0 is set in every record. When bit 0 is clear, center_x and center_y are
the coarse center (the peak position) and radius is the starting radius.

Register port
-------------

A transfer is a four-phase handshake on ``clk_cfg``. The host sets ``reg_write``, ``reg_addr``
and, for a write, ``reg_wdata``, then raises ``reg_req``. These inputs must stay stable until
``reg_ack`` rises. The engine raises ``reg_ack`` when the write is done or the read data is on
``reg_rdata``, and keeps it high until ``reg_req`` falls. The engine then lowers ``reg_ack``, and
the host must not raise ``reg_req`` again before ``reg_ack`` is low. ``reg_rdata`` holds the read
value while ``reg_ack`` is high after a read, and is zero at every other time.

At the rated clock periods a transfer takes 4 to 5 ``clk_cfg`` cycles from ``reg_req`` rising to
``reg_ack`` rising, since the request and its acknowledge each pass a two-flop synchronizer, and up
to two cycles more when ``reg_req`` rises less than two ``clk_cfg`` cycles after ``rst_cfg_n``.

Addresses not listed read as zero and ignore writes. Fields not listed read as zero.

======= ================ ====== ========= ================================================
Address Name             Access Reset     Fields
======= ================ ====== ========= ================================================
0x00    ID               R      44524531  constant "DRE1"
0x01    CTRL             RW     0         [0] ENABLE
0x02    APPLY            RW     0         [0] PENDING, write 1 to set, write 0 does nothing
0x03    STATUS           R/W1C  0         [0] FIFO_OVERFLOW, [1] LINE_ERROR, [2] LOCKED_WRITE
                                          (sticky, write 1 to clear), [8] BANK0_BUSY,
                                          [9] BANK1_BUSY (bank not free), [10] LANE_BUSY
                                          (a bank is being fitted), live
0x04    FRAME_COUNT      R      0         frames started
0x05    FRAME_SKIP       R      0         frames skipped because no bank was free
0x06    FRAME_ABORT      R      0         frames aborted
0x07    RECORD_COUNT     R      0         records accepted by the reader, one cycle late
0x08    APPLY_FRAME      R      0         frame number that took the last APPLY
0x09    WINDOWS          R      WINDOWS   number of windows built
0x0A    DISK_CYCLES_MAX  R/WC   0         longest fit of one disk, core cycles
0x0B    PASS_GAP_MAX     R/WC   0         longest gap between two passes of one disk, core cycles
0x10    RADIUS           RW     00000305  [2:0] OUTER, [10:8] INNER
0x11    GRAD_SHIFT       RW     4         [2:0] SHIFT
0x12    MATRIX0          RW     00004000  [15:0] M00, [31:16] M01, signed, 2 integer and 14 fraction bits
0x13    MATRIX1          RW     40000000  [15:0] M10, [31:16] M11
0x14    WIN_ENABLE0      RW     0         [k] enables window k, k = 0 to 31
0x15    WIN_ENABLE1      RW     0         [k] enables window 32 + k
0x40+k  WIN_ORIGIN k     RW     00000606  [7:0] OX, [15:8] OY of window k, k < WINDOWS
======= ================ ====== ========= ================================================

The counters are 32 bits wide and wrap. Writing any value to ``DISK_CYCLES_MAX`` or
``PASS_GAP_MAX`` clears it. Enable bits and origins of windows at or above WINDOWS read as zero
and ignore writes.

Settings and APPLY
------------------

The registers 0x10 to 0x6F are the programmed settings. They take effect only through APPLY.
The host writes the settings it wants and then writes 1 to APPLY. The next frame that gets a
bank loads the programmed settings at its load point and clears ``APPLY.PENDING``, and its frame
number is written to ``APPLY_FRAME``. Every later frame uses these settings until the next
APPLY. A frame that is skipped or starts while APPLY is clear uses the settings of the last load.

While ``APPLY.PENDING`` is set, writes to 0x10 to 0x6F are ignored and set
``STATUS.LOCKED_WRITE``, so that a frame never loads a mixture of old and new settings. The host
polls APPLY until it reads zero before it writes the next set.

``CTRL.ENABLE`` takes effect at once. Clearing it aborts the frame being captured, unless all
of its pixels have arrived. Banks already complete are fitted and their records leave as usual.
After ``ENABLE`` is set, capture starts at the next ``pix_sof``.

The load clamps the settings into their legal ranges: OUTER into 3 to 6, INNER into 1 to
OUTER-1, OX and OY into 6 to 234. Reads return the programmed value as written.

Outcomes where requests meet
----------------------------

========================================== ========================================================
Case                                       Outcome
========================================== ========================================================
Settings write and a frame's load point    The write is ignored if APPLY is pending. Otherwise it
                                           changes only the programmed copy, which no frame reads
                                           until the next APPLY.
APPLY written 1 and a load point           The load takes the programmed copy if the PENDING bit
in the same period                         has reached the core domain before the load point,
                                           otherwise the next frame with a bank loads it. The host
                                           reads APPLY_FRAME to know which.
Two writes to one register                 The later one wins. Transfers never overlap, because the
                                           handshake allows one at a time.
Read of a counter as it counts             The read returns the value before or after the count.
W1C write to STATUS and a new sticky event The event wins, so the bit stays set.
Register transfer during rst_core_n        The request waits without acknowledge until the core
                                           reset has ended, then is carried out whole. A write is
                                           applied after the register file is reset.
rst_core_n while reg_ack is high           reg_ack stays high until reg_req falls. The transfer is
                                           not repeated.
rst_core_n after reg_req rose, before      The request is carried out once, after the reset. If
reg_ack                                    the reset starts less than two clk_cfg cycles before
                                           reg_ack rises, the access may already be done: reg_ack
                                           rises, and a write is then cleared by the reset.
All three resets during a write            The write is lost, unless its request rose after the
                                           resets were released.
rst_cfg_n during a transfer                reg_ack falls. A write whose request had reached the core
                                           domain is applied whole, otherwise not at all. A reg_req
                                           still high after the reset is a new transfer.
APPLY written 1 and apply taken in the     The write wins, so APPLY stays pending.
same cycle
Clearing write to DISK_CYCLES_MAX or       The new measurement is kept.
PASS_GAP_MAX and a new measurement
Settings write while APPLY is pending      Any address 0x10 to 0x6F, including unused ones and
                                           windows at or above WINDOWS, sets LOCKED_WRITE.
res_ready low and a frame's start          The frame is skipped if both banks are still capturing
                                           or waiting for the lane. FRAME_SKIP counts it, no
                                           record is made for it, and later frames are unaffected.
Two windows on one patch macro             Both patches are written in full. Windows may overlap
                                           and share columns or rows.
Two windows on one score position          Each window updates its own peak.
Pixel during rst_core_n                    Discarded, no overflow flag.
Pixel during rst_pix_n                     Discarded. The frame being captured is aborted.
========================================== ========================================================

Resets
------

Each reset is asserted asynchronously and released through a reset synchronizer in its own
domain. The minimum low time of every reset is 250 ns, which is five ``clk_cfg`` cycles and
covers the two-flop synchronizers that carry each reset into the other domains. All three clocks
must run while a reset is low.

=========== ============================================================================
Reset       Effect
=========== ============================================================================
rst_core_n  Clears the core domain: the register file and both settings copies to their
            reset values, the front end, the banks, the lane and the result port. The FIFO's
            write side is cleared and discards pixels until the core reset has ended. The
            register bridge keeps its host handshake and carries out an unacknowledged
            request afterwards.
rst_pix_n   Clears the FIFO's write side. The FIFO's read side is cleared through a
            synchronizer, and the frame being captured is aborted. Everything else runs on.
rst_cfg_n   Clears the bridge's clk_cfg side, so reg_ack falls. The core side finishes an
            access it has already started. The register file is not reset.
=========== ============================================================================

In test mode (``test_mode`` high) each reset reaches its domain directly, without the
synchronizer.
