Disk registration engine: specification
=======================================

The engine sits behind one 256x256 hybrid-pixel sensor tile of a 4D-STEM detector. It takes a
frame of 12-bit counts at one pixel per ``clk_pix`` cycle and, for every programmed disk window,
returns one 64-bit record with the refined center to 1/64 px, the radius, the peak ring score and
a status. A camera tiles four chips with one engine each. The block is ``dre``, one flat level in
IHP SG13G2, with its core clock at 115 MHz.

The ports, registers and record format are in the interface description. This page says what the
engine computes and when, fully enough for the reference model (model/dre_model.py) to be
bit-exact with the RTL.

Data flow
---------

A frame streams through the front end in raster order. The Sobel unit turns pixels into an 8-bit
gradient, and the ring correlator turns the gradient into a ring score for every center. The
tracker keeps the peak score of every window and copies the gradient under each window into a
patch store. When a frame's score stream has ended, its patch bank is complete, and the refinement
lane fits a circle to each window's patch while the next frame is captured into the other bank.

================================= ======================= =====================================
Unit                              Module                  Memories
================================= ======================= =====================================
Input FIFO, 16 x 14 bits          ``dre_pix_fifo``        flops
Sobel gradient                    ``dre_sobel``           ``u_lb_sobel`` (2P 256x32)
Ring correlator                   ``dre_ring``            ``u_lb_ring0`` to ``u_lb_ring2`` (2P 256x32)
Window tracker and patch capture  ``dre_track``           peak tables in flops, one per bank
Patch store, two banks            ``dre_patch_store``     ``u_ps_b0m0``, ``u_ps_b0m1``,
                                                          ``u_ps_b1m0``, ``u_ps_b1m1`` (1P 512x64)
Refinement lane                   ``dre_lane``            flops
Result port                       ``dre_result``          flops
Register bridge and register file ``dre_cfg_bridge``,     flops
                                  ``dre_regs``
================================= ======================= =====================================

The parameter ``WINDOWS`` sets the number of windows. The patch store has ceil(WINDOWS/16) macros
per bank, so WINDOWS from 17 to 32 gives the eight macros of this floorplan. It was set at the
first synthesis to the value within 17 to 32 whose cell count comes nearest the planned 32,000
cells. Every value gave more (56,500 cells at 17 and 66,500 at 32, where the count also passes the
specification's ceiling of 64,000), so WINDOWS is 17, and the planned size is corrected to about
56,500 cells (runs/first_synthesis.rst).

Throughput
----------

A frame is 65,536 pixels, 655.36 us at 100 MHz or 1,526 frames/s. The core has 75,366 cycles of
8.695 ns in that time, 1.15 for each pixel, so the front end keeps up with the sensor at one pixel
per core cycle and never stalls. A disk takes six passes of 256 pixel cycles and at most 96 cycles
between passes, 2,112 cycles in all. 32 disks take 67,584 cycles, which is 89.7% of a frame, so the
lane finishes one bank before the next is complete. At full frame rate the lane keeps up with
::


    floor(75,366 / 2,112) = 35 windows.

Above 35 windows the sensor's frame period must be at least 2,112 x WINDOWS core cycles, plus the
lane's start-up for each bank (the matrix inverse, under 100 cycles), and then no frame is
skipped.

Frames and banks
----------------

Capture
~~~~~~~

The engine captures a frame when a ``pix_sof`` pixel is popped from the FIFO while
``CTRL.ENABLE`` is set. Pixels popped while disabled, or before the first ``pix_sof`` after the
engine is enabled, are discarded. A frame has a number, the new value of ``FRAME_COUNT``.

The two patch banks each have a state: free, capturing, complete (waiting for the lane) or fitting.
At a frame's start the engine takes a free bank, bank 0 if both are free. If no bank is free the
frame is skipped. It still counts in ``FRAME_COUNT`` and in ``FRAME_SKIP``, its pixels pass through
the front end to keep the line buffers in step, and no record is made for it.

A capture is aborted, its bank freed at once and no record made for it, when any of these happens
before its 65,536th pixel has been popped:

* ``CTRL.ENABLE`` is cleared,
* the pixel reset's synchronized copy reaches the core domain,
* a ``pix_sof`` pixel arrives (it starts the next frame),
* a line error is seen (``pix_sol`` wrong for the column).

``FRAME_ABORT`` counts aborted captures. A frame whose pixels have all arrived is never aborted,
and its closing steps run to the end.

A few cases at the edges are settled as follows.

* A ``pix_sof`` pixel without ``pix_sol`` starts a frame, which counts and takes a bank, and the
  line error aborts it at once. It loads first if its load point is its start.
* A line error is flagged for a wrong ``pix_sol`` inside a captured or skipped frame and for pixels
  after the 65,536th while enabled. A skipped frame is not counted in ``FRAME_ABORT``. After an
  abort, a line error in a skipped frame, a disable or a pixel reset, pixels are discarded without
  a flag until the next ``pix_sof``.
* A frame aborted before its load point, or in the cycle of a load point later than its start,
  loads nothing, and APPLY stays pending.
* A bank freed by an abort or by the lane in the same cycle as a frame's start counts as free.
* ``FRAME_ABORT`` counts one cycle after the abort.
* After ``rst_pix_n`` rises, the pixels of the first four ``clk_pix`` edges are discarded, two
  edges for the reset synchronizer and two for the synchronized copy of the core reset, which
  releases the FIFO's write side.

Closing steps
~~~~~~~~~~~~~

The score for center (249, 249) needs gradient row 255, which the last pixel row produces. After a
frame's last pixel, the front end steps through the 257 remaining zero positions on its own, one per
core cycle, so that the last score row leaves the correlator without any pixel of the next frame.
These steps overlap the next frame's row 0, which produces no gradient, so they never delay it. The
bank is complete when the last score position has been seen by the tracker and every patch word is
written.

The front end has a fixed depth, so the completion is tied to the last pixel's arrival. Counts run
from cycle S, the core cycle that begins with the first ``clk_core`` edge at which the first flop
of the FIFO's write pointer synchronizer holds the pointer past the frame's last pixel. In RTL
simulation this is the first core edge after the ``clk_pix`` edge that writes the pixel, and a core
edge at the same instant as that ``clk_pix`` edge counts as before it. In silicon the synchronizer
can resolve one edge later, which moves every step below by one cycle.

=============================================== ===============
Step of the frame's last pixel                  Core cycle
=============================================== ===============
First sampled by the write pointer synchronizer S
Shown by the synchronizer's second flop         S+1
Popped from the FIFO                            S+3
Closing steps                                   S+4 to S+260
Last score position in the tracker              S+273
Bank complete                                   from S+276
=============================================== ===============

The read side registers the synchronized pointer once more before it compares, and the popped
entry leaves the FIFO through a register, so the pixel reaches the frame sequencer in S+3. The last closing step leaves the frame sequencer in S+261 and passes
five stages of the Sobel unit, six of the correlator and the tracker's input register. The tracker
marks the capture done two cycles later, and the bank is complete from the cycle after that. Every
patch word has been written long before, because a window's last word ends at gradient row 249 at
the latest, six rows ahead of the last score position. So a frame's bank is complete from cycle
S+276 whatever its image and settings, and only a skipped or aborted frame has no completion.

Settings and the load point
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-frame settings are RADIUS, GRAD_SHIFT, MATRIX0, MATRIX1, WIN_ENABLE0/1 and the window
origins. There are two settings copies, and each bank points at the copy that its frame loaded.
The Sobel unit, the correlator and the tracker read the capturing bank's copy, and the lane reads
the copy of the bank it fits. A frame without APPLY points at the last loaded copy, and an APPLY
fills the copy that the other bank does not use. So a frame is fitted with exactly the settings it
was captured with, whatever the host writes meanwhile.

A frame's load point is its start or, when closing steps of an earlier frame are running at its
start, cycle S+261 of those steps, in which the last of them leaves the frame sequencer. It always
comes before the frame's first nonzero gradient, which needs pixel row 2. At the load point the
bank's copy takes the programmed settings if ``APPLY.PENDING`` is set, which then clears and sets
``APPLY_FRAME`` to the frame's number. Otherwise the bank's copy takes the settings of the last
frame that loaded. A skipped frame loads nothing. The load clamps OUTER into 3 to 6, then
INNER into 1 to the clamped OUTER minus 1, and each origin coordinate into 6 to 234. GRAD_SHIFT
takes every value from 0 to 7.

The lane
~~~~~~~~

The lane takes a complete bank as soon as it is idle, so banks are fitted in the order they were
captured. It fits every enabled window of the bank in index order and offers one record for each.
When the last record of the bank has been accepted into the result port, the bank is free.

Hand-over latency: a bank is complete from the cycle given in "Closing steps" (S+276), and it is
being fitted from the cycle after the lane takes it until the cycle after the lane releases it. The
lane releases a bank two cycles after the bank's last record enters the result port, so when that
record enters in cycle r, no bank is being fitted from cycle r+3. The lane takes the oldest complete
bank in the second core cycle after the first cycle in which that bank is complete and no bank is
being fitted, whichever of the two comes last, and whichever bank was captured or aborted before. A
frame that finds the lane idle is therefore taken in cycle S+278. The settings and the window lookup
of the bank are used from the second cycle after the take, and "Timing of a disk" gives the cycle of
the bank's first record.

A bank with a singular matrix whose last enabled window L is below WINDOWS-1 can be released up to
WINDOWS-L+1 cycles after r+2, while the lookup passes the windows above L. A bank with no enabled window
makes no record and is released 52 cycles after the take, or WINDOWS+6 cycles after it when its
matrix is singular.

Front end
---------

Input FIFO
~~~~~~~~~~

The FIFO has 16 entries of 14 bits (pixel, ``pix_sof``, ``pix_sol``) with Gray-coded 5-bit
pointers, each synchronized by two flops. The read side pops one entry in every core cycle in
which the synchronized write pointer shows one, so the FIFO holds only the synchronizer delay. It
is never gated. A pixel that meets a full FIFO is dropped and sets the sticky overflow flag, whose
crossing is a toggle through a synchronizer.

Sobel gradient
~~~~~~~~~~~~~~

With p(x, y) the pixel in column x and row y, for 1 <= x <= 254 and 1 <= y <= 254
::


    gx = p(x+1, y-1) + 2 p(x+1, y) + p(x+1, y+1) - p(x-1, y-1) - 2 p(x-1, y) - p(x-1, y+1)

    gy = p(x-1, y+1) + 2 p(x, y+1) + p(x+1, y+1) - p(x-1, y-1) - 2 p(x, y-1) - p(x+1, y-1)

    G(x, y) = min(255, (|gx| + |gy|) >> GRAD_SHIFT)

and G is 0 on rows 0 and 255 and on columns 0 and 255. ``|gx|`` + ``|gy|`` is at most 8 x 4,095 = 32,760,
so it needs 15 bits. The unit is the usual streaming 3x3 window: the line buffer ``u_lb_sobel``
holds the two previous rows at one word per column (24 of 32 bits), read on port B and rewritten
on port A as each pixel passes, and a 3x3 window of flops shifts by one column per pixel
("FPGA-Based Accelerator for Convolutional Neural Networks", section 3.3, and "A
Digits-Recognition Convolutional Neural Network on FPGA", section 3.3.1). The gradient for (x, y)
leaves when pixel (x+1, y+1) arrives, so row 255 and column 255 come from the closing steps and the
border rule.

Ring correlator
~~~~~~~~~~~~~~~

The correlator keeps the gradient rows y-1 to y-12 in its three line buffers, four bytes per word
(row y-1 in byte 0 of ``u_lb_ring0``, row y-12 in byte 3 of ``u_lb_ring2``), so one read of all
three gives a 96-bit column and one write shifts that column down by a row. Rows above row 0 are
fed as zero by a row mask, never read from the macros, whose contents are undefined after
power-up. A 13x13 window of bytes shifts one column per position.

For a radius R and a row offset dy with ``|dy|`` <= R the chord half-width is
w(R, dy) = floor(sqrt(R^2 - dy^2)):

===== ====== ====== ====== ====== ====== ====== ====== =========
R     dy 0   dy 1   dy 2   dy 3   dy 4   dy 5   dy 6   pixels
===== ====== ====== ====== ====== ====== ====== ====== =========
1     1      0                                          5
2     2      1      0                                   13
3     3      2      2      0                            29
4     4      3      3      2      0                     49
5     5      4      4      4      3      0              81
6     6      5      5      5      4      3      0       113
===== ====== ====== ====== ====== ====== ====== ====== =========

The disk sum of radius R around center (x, y) is the sum of G(x+dx, y+dy) over ``|dy|`` <= R and
``|dx|`` <= w(R, dy). This is the set of offsets with dx^2 + dy^2 <= R^2, the round disk. The score is
::


    S(x, y) = disk(OUTER, x, y) - disk(INNER, x, y)

which is the sum over the annulus, never negative, and at most 113 x 255 = 28,815, so 15 bits.
Scores exist for 6 <= x <= 249 and 6 <= y <= 249.

Each window row keeps an outer and an inner running chord sum of 12 bits (13 x 255 at most). With
window columns numbered 0 (oldest) to 12, a step adds the byte entering at column 7+w and subtracts
the byte leaving at column 6-w, both picked by static selects from the radius settings. The window
and all 26 sums clear at every line start, because a running sum never corrects itself. The score
is the sum of the 13 outer chords minus the 13 inner chords through a registered adder tree.

Tracker
-------

Window k has origin (OX_k, OY_k) and covers the 16x16 centers and pixels OX_k <= x <= OX_k+15 and
OY_k <= y <= OY_k+15. Windows may overlap. For every enabled window the tracker keeps the peak
score over its 256 centers and its position. The first center in raster order sets the peak, and a
later center replaces it only with a strictly greater score, so ties keep the earliest. The peak
position (PX_k, PY_k) is the coarse center. Every score position updates all windows that contain
it, since each window has its own comparator and peak register. There is one peak table per bank,
and it stays with the bank until the bank is free.

The patch of window k is the 16x16 gradient G(OX_k + i, OY_k + j), packed eight bytes to a word:
word 2j + h holds G(OX_k + 8h + b, OY_k + j) in bits 8b+7 to 8b for b = 0 to 7. Window k uses
macro k / 16 of the bank (``m0`` for windows 0 to 15, ``m1`` for 16 to 31) at address
::


    (k mod 16) x 32 + 2j + h.

A word is ready when the byte G(OX_k + 8h + 7, OY_k + j) passes. Up to 16 windows of one macro can
finish a word at the same pixel, and a macro writes one word per cycle, so words wait. A queue of
whole words would need 16 write ports or about 1,750 flops per macro. Instead the tracker keeps the
last 42 gradient bytes of the row and, per macro, one pending flag for each window half (32 flags).
Each cycle the lowest pending flag is written, and its word is cut from the history at the offset
where it finished.

The flags cannot overflow, because a window half finishes once per row. A macro has at most 32
pending words per row, and the worst case is all 16 windows at one OX: 16 words at column OX+7 and
16 more eight pixels later, when 8 have been written. So a word waits at most 31 cycles and is at
most 34 bytes old when it is cut, inside the 42-byte history. Assertions check both bounds.

Patch store
-----------

Each bank has ceil(WINDOWS/16) single-port 512x64 macros. A bank is written only while it
captures and read only while it is fitted, so its port never sees both. A lane read returns its
word three cycles later: the macro access, a read register at the macro's pin edge, and the bank
mux register. The lane registers the word on arrival, which is the third stage of the 0.8 mm path
from the west leg to the lane.

Refinement lane
---------------

Formats
~~~~~~~

Centers are Q8.6 (1/64 px), radii Q4.6, and the matrix entries M00, M01, M10 and M11 are signed
Q2.14. Every shift written >> is arithmetic (toward minus infinity), and / is division truncated
toward zero.

Per bank
~~~~~~~~

When the lane takes a bank it inverts the bank's matrix once::

    detM = M00 M11 - M01 M10

and, if detM > 0,
::


    N00 = sat16((M11 << 28) / detM)      N01 = sat16((-M01 << 28) / detM)
    N10 = sat16((-M10 << 28) / detM)     N11 = sat16((M00 << 28) / detM)

where sat16 clamps to -32,768 to 32,767. The negations are taken at 17 bits, so that M01 = -32,768
gives +32,768 before the division. If detM <= 0 every record of the bank has status
``singular``, the coarse center and the starting radius.

Per disk
~~~~~~~~

The fit starts at cx = 64 PX_k, cy = 64 PY_k and r0 = 32 (OUTER + INNER), the middle of the annulus.
Each of six passes walks the patch in raster order, pixel (i, j) with weight w = patch byte, at
::


    dx = 64 (OX_k + i) - cx          dy = 64 (OY_k + j) - cy
    u = (M00 dx + M01 dy) >> 14      v = (M10 dx + M11 dy) >> 14
    e = (u u + v v - r r) >> 6

so u and v are the ellipse-corrected offsets in Q.6 and e is the squared-radius residual in Q.6 of
px^2. A pixel carries weight only inside a band of about 2 px around the current circle::

    w' = w if |e| <= 4 r, else 0

since ``|rho - r|`` is about ``|e|`` / 2r. Nine accumulators of 40 bits, cleared at the start of the pass,
collect
::


    A0 += w'                       A1 += w' u                    A2 += w' v
    A3 += w' ((u u) >> 6)          A4 += w' ((u v) >> 6)         A5 += w' ((v v) >> 6)
    A6 += w' e                     A7 += w' ((u e) >> 6)         A8 += w' ((v e) >> 6)

Each term fits in 32 bits and a pass has 256 terms, so the accumulators grow by 8 bits to 40
("A Digits-Recognition Convolutional Neural Network on FPGA", section 3.3.1, sizes a sum of products
the same way). Inside the band ``|e|`` <= 2,048 and ``|u|``, ``|v|`` <= 627, so the widest term, A7's, needs 25
bits and the 40 bits have room. A pixel outside the band adds zero to every accumulator, whatever its
u, v and e.

After the pass the lane forms the normal equations in (u, v, r)::

    S00 = A3     S01 = A4     S11 = A5
    S02 = (r A1) >> 6         S12 = (r A2) >> 6       S22 = ((r r) >> 6) A0
    g0 = A7      g1 = A8      g2 = (r A6) >> 6

It normalizes these nine values by the smallest shift s >= 0 that brings every value >> s into
-131,072 to 131,071 (18 bits) and applies x >> s to each. It forms the cofactors
::


    C00 = S11 S22 - S12 S12     C01 = S02 S12 - S01 S22     C02 = S01 S12 - S02 S11
    C11 = S00 S22 - S02 S02     C12 = S01 S02 - S00 S12     C22 = S00 S11 - S01 S01

and normalizes the six of them the same way to 18 bits. Then
::


    det = S00 C00 + S01 C01 + S02 C02
    n0 = C00 g0 + C01 g1 + C02 g2
    n1 = C01 g0 + C11 g1 + C12 g2
    n2 = C02 g0 + C12 g1 + C22 g2

If det <= 0 the system is singular. Otherwise
::


    t_k = clamp((64 n_k) / det, -2,047, 2,047)       for k = 0, 1, 2

is the Gauss-Newton step in (u, v, r), in Q.6 px. The step in the fit is half of it, taken back
through the inverse matrix and limited to 1 px a pass::

    dcx = clamp((N00 t0 + N01 t1) >> 15, -64, 64)
    dcy = clamp((N10 t0 + N11 t1) >> 15, -64, 64)
    dr  = clamp(t2 >> 1, -64, 64)
    cx += dcx     cy += dcy     r += dr

The factor of one half comes from J = -2 (u, v, r) B with B = diag(M, 1), so
(J^T W J)^-1 J^T W e = (1/2) B^-1 S^-1 g.

After each pass the fit stops early, with the coarse center and r0 in the record, when one of
these holds, and the first that holds gives the status:

* the system was singular (status ``singular``),
* cx or cy left the window, cx < 64 OX_k or cx > 64 (OX_k + 15), likewise for cy (status ``outside``),
* r < 64 or r > 512 (status ``range``).

After six passes without a stop, the record carries cx, cy and r with status ``fitted``. Note that
``fitted`` says only that the fit converged numerically. There is no minimum weight, so a window
over background noise is fitted to a small circle, and on a flat frame every score ties and the
coarse center is the window origin. The record's
score field is the window's peak score, and frame_lsb is bit 0 of the frame number.

Timing of a disk
~~~~~~~~~~~~~~~~

The lane reads a patch word every eight cycles and takes one pixel per cycle, so a pass is 256
cycles. Between the last pixel of one pass and the first pixel of the next the accumulator pipeline
drains, the solver runs with one shared multiplier and a sequential divider, and the first patch
words of the next pass are read, in at most 96 cycles (drain 16, solve 64, refill 16). A disk is
at most 6 x (256 + 96) = 2,112 cycles from the lane's first patch read to its record entering the
result port. ``DISK_CYCLES_MAX`` and ``PASS_GAP_MAX`` record the longest of each since they were
last cleared, measured in these terms, while the result port does not hold the lane.

Within these bounds the lane's timing is fixed. The solver runs programs of a fixed number of
steps and the divider takes a fixed number of digit cycles, so a disk's time depends only on the
pass after which it ends. Counted from the take in cycle T:

* the matrix inverse runs in cycles T+3 to T+49, and the first disk of the bank makes its first
  patch read in T+57, whichever window comes first, because the lookup has found it by then,
* a pass whose first patch read is in cycle R reads word k in R+8k and takes pixel n in R+4+n,
* two passes of a disk are 75 cycles without a pixel apart, so pixel n of a pass comes 331 cycles
  after pixel n of the pass before,
* a disk's record enters the result port 71 cycles after the last pixel of its last pass, or 43
  cycles after it when that pass's system is singular.

A record enters the result port in the cycle in which the lane offers it and the port's second
entry is free. It shows on ``res_valid`` from the next cycle when the output entry is empty or is
read in that cycle. For the first record of a bank this gives:

=================================================== =========================================
First disk of the bank                              Its record enters the result port
=================================================== =========================================
fitted, after six passes                            T+2,042
stopped after pass n, status outside or range       T+387 + 331 (n-1)
singular system in pass n                           T+359 + 331 (n-1)
singular bank (detM <= 0), first enabled window k   T+11, or T+6+k when k is above 5
=================================================== =========================================

For example, a frame that finds the lane idle and the reader ready, and whose first window is
fitted, shows its first record on ``res_valid`` in cycle S+2,321. The pass after which a stopped
disk ends is not visible at the ports, which see only its status. A fitted disk measures 1,986
cycles in ``DISK_CYCLES_MAX``, and every pass gap measures 75 in ``PASS_GAP_MAX``.

Result port
-----------

A two-entry skid buffer drives ``res_valid`` and ``res_data`` straight from flops. ``res_data`` is
zero while ``res_valid`` is low. When both entries are full the lane stops before it offers the
next record.

Register bridge and register file
---------------------------------

The bridge holds the host's address, data and direction in ``clk_cfg`` flops, which have no reset,
and raises a request level that crosses to ``clk_core`` through a two-flop synchronizer. The core
side copies the held transfer into its own flops when it sees the request, the register file carries
out the access, and an acknowledge level crosses back through a synchronizer, with the read data
held in ``clk_core`` flops. The ``clk_cfg`` side then raises ``reg_ack``, drops its request, and
drops ``reg_ack`` after ``reg_req`` falls. The core side drops its acknowledge when the request is
gone. The host sees ``reg_ack`` 4 to 5 ``clk_cfg`` cycles after it raises ``reg_req``, unless the
request rises while the bridge's ``clk_cfg`` side is still held by its reset synchronizer, in the
two ``clk_cfg`` cycles after ``rst_cfg_n`` rises.

Levels that return to zero are used rather than toggles because every reset value of a level means
idle. A toggle cleared by a reset in one domain can look like a real event to the other domain a
cycle before the reset's own synchronized copy arrives, which either acknowledges a transfer that
was never carried out or carries one out twice. With levels, a request that is pending during a
core reset simply stays high and is carried out once when the core side leaves reset, and an
acknowledge that has already reached ``clk_cfg`` keeps ``reg_ack`` high until ``reg_req`` falls. So
the bridge needs no copy of one domain's reset in the other.

One window is inherent to any synchronized handshake. A core reset that starts less than about
two ``clk_cfg`` cycles before ``reg_ack`` rises (up to 101 ns) can find the access already done. The
acknowledge is still given and the transfer is not repeated, so a write in that window is applied
and then cleared by the reset.

Clocks, resets and crossings
----------------------------

============ ========== =============== ========== ==========================================
Clock        Period     Shift period    Source     Domain
============ ========== =============== ========== ==========================================
clk_core     8.695 ns   40 ns           port       everything after the FIFO's read side
clk_pix      10.0 ns    40 ns           port       FIFO write side
clk_cfg      50.0 ns    40 ns           port       register bridge, host side
============ ========== =============== ========== ==========================================

The three clocks are asynchronous to each other and may have any phase. The engine works with any
``clk_core`` at least as fast as ``clk_pix``, and the throughput figures are for the rated periods.
The register port's cycle counts and the 250 ns minimum reset hold at the rated ``clk_cfg``.

Each domain's reset is asserted asynchronously and released through ``dre_rst_sync``, which test
mode bypasses. A reset's copy into another domain passes a two-flop synchronizer and clears the
receiving side synchronously, never asynchronously, so a live domain never sees a clear inside a
setup window.

================================ ========================================================
Crossing                         Scheme
================================ ========================================================
FIFO write pointer to core       Gray code, two-flop synchronizer
FIFO read pointer to pixel       Gray code, two-flop synchronizer
FIFO words                       qualified by the synchronized write pointer
FIFO overflow flag               toggle, two-flop synchronizer
Bridge request                   level, two-flop synchronizer; address, data and direction
                                 held in clk_cfg flops and qualified by it
Bridge acknowledge               level, two-flop synchronizer; read data held in clk_core
                                 flops and qualified by it
Core reset to pixel              two-flop synchronizer, synchronous clear
Pixel reset to core              two-flop synchronizer, synchronous clear
================================ ========================================================

Every reset must stay low for at least 250 ns with all three clocks running. That is five
``clk_cfg`` cycles, enough for a two-flop synchronizer in the slowest domain plus the one cycle
that the receiving side takes to clear. It is also 29 core cycles and 25 pixel cycles, far more
than any pipeline needs, because every pipeline register with state is cleared directly.

Test
----

Full scan with ten chains: scan_in[0] to scan_in[7] on ``clk_core``, scan_in[8] on ``clk_pix`` and
scan_in[9] on ``clk_cfg``, stitched by location after global placement. No chain mixes clocks or
ends on a synchronizer's first stage. In shift mode ``scan_en`` and ``test_mode`` are 1 and all
three clocks run at 25 MHz. Clock gates are ``sg13g2_slgcp_1`` behind ``dre_clk_gate``, with the
test enable on ``scan_en``. Unit gates cover the Sobel unit, the correlator and the tracker (engine
enabled), the lane (a disk in flight) and the register file (write strobe). The FIFO's read side is
never gated.

Floorplan
---------

The outline is an L. The readout serializer and its bias reference sit in the northeast notch,
which is 30% of the bounding box. Data runs east to west along the south leg and then north up the
west leg, so the long buses stay inside one leg.

=============================== ============================= ==========================================
Item                            Figure                        Derivation
=============================== ============================= ==========================================
Bounding box                    2,820 x 2,010 um, 5.668 mm2
Notch                           1,660 x 1,030 um, 1.710 mm2   30.2% of the bounding box
L                               3.958 mm2                     bounding box less notch
Core                            3.865 mm2                     10 um from the outer edges, 5 um from
                                                              the notch edges
Macros                          0.985 mm2                     4 x 702.83 x 136.97 + 4 x 784.48 x 191.34
Cells after scan and placement  1.026 mm2                     placed netlist at WINDOWS 17
Utilization                     52.0%                         (cells + macros) / core
South leg                       2,820 x 980 um
West leg                        1,160 x 2,010 um
=============================== ============================= ==========================================

The first cut of 2,550 x 1,820 um came from the plan's estimate of 32,000 cells and gave 63.5% with
the real netlist, so the L was scaled by 1.105 in both directions. The outline is fixed at RTL
freeze from the scan netlist's area.

* South leg, east of the west leg: the four line buffers two by two, with their pin edges facing a
  channel about 680 um tall. The lower pair is flipped (pins up) on the south edge with an 80 um gap
  between them, where the pixel pins enter. The upper pair (pins down) sits against the notch. The
  FIFO, the Sobel unit and the correlator window sit in the channel.
* Joint, south of y = 440 um: the tracker, the frame sequencer, the register file and the west edge's
  register and test pins.
* West leg, y = 440 to 1,500 um: the patch store as two facing pairs, one per bank, against the west
  edge, with a strip of about 360 um on their east side for patch writes, read registers and the bank
  mux.
* West leg, above y = 1,500 um: the lane and the result port, with the result pins on the notch's
  inner east-facing edge and ``clk_core`` and ``rst_core_n`` at its inner corner.

Macros have a 10 um halo, and no cell stands within 5 um of the notch edges. Only Metal5 runs over a
macro, east to west. Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
that also cross the macros' Metal4 supply pins, and TopMetal1 straps, which are the block's supply
pins. TopMetal2 belongs to the chip.

Clock tree and skew schedule
----------------------------

``clk_core`` enters at the L's inner corner, near the L's centroid. The flops get one tree with
skew under 0.6 ns and insertion delay under 2.7 ns. The group ``sram_clk`` holds the clock pins of
the eight macros. It is planned 1.0 ns ahead of the flops' mean latency at the slow corner, so that
macro reads gain that time and the early edge covers most of the hold at the macro inputs (up to
1.03 ns at slow). The tree is built with the macro pins detached, and they are hung on a branch of
the planned latency afterwards. The planned and achieved latencies at both corners are kept in
the skew schedule. ``clk_pix`` and ``clk_cfg`` get trees of their own.

RTL freeze
----------

The RTL is frozen at ``WINDOWS`` = 17. The first routed pass in both modes asked for no RTL
change, the review's cases are all in the RTL and the testbench, and the testbench covers more than
90% of the RTL's lines and branches. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. The outline above was computed at the
freeze from the scan netlist's cells, taps and macros over the L's core, measured by the
floorplan check over the L rather than over its bounding box.

Derivative dre32
----------------

Level ``dre32`` is the same engine with ``WINDOWS`` = 32, for cameras that look at crystals with
many reflections. Its top ``dre32`` (dre32/dre32.sv) has exactly the ports of ``dre`` and holds the
engine as ``u_dre``, so every cell name of the engine gains the prefix ``u_dre.``. It uses the same
eight macros, and the patch store is exactly full: 32 patches of 32 words per bank, windows 0 to 15
on macro 0 and 16 to 31 on macro 1 of each bank. The register WINDOWS reads 32. Clocks, modes, ports
and registers are those of ``dre``.

Size
~~~~

The first synthesis of today's RTL at 32 windows gave 66,437 cells and 10,016 registers, 1.995 mm2
with the macros (runs/dre32_first_layout.rst). The planned size of dre32 is therefore about 66,500
cells, and its ceiling is 133,000, twice the 66,494 cells that the first synthesis of all (commit
e66c40a) gave at 32 windows. The growth
over ``dre`` at 17 windows is in the units that keep per-window state:

================ ============= ============= ========
Unit             Cells at 17   Cells at 32   Growth
================ ============= ============= ========
``u_track``      10,273        16,174        +57%
``u_frame``      5,761         8,305         +44%
``u_regs``       2,132         3,083         +45%
``u_bridge``     1,079         1,700         +58%
other units      37,166        37,175        0%
total            56,411        66,437        +18%
================ ============= ============= ========

Throughput
~~~~~~~~~~

A disk takes at most 2,112 core cycles, so 32 windows take at most 67,584 of the 75,366 core cycles
of a frame (89.7%), and the lane keeps up at full frame rate with no frame skipped. The limits on
disk cycles, pass gap and dropped frames are those of ``dre``, and the testbench's workload enables
all 32 windows over both macros of both banks. The workload measured 1,986 cycles for the longest disk, a pass gap of
75 cycles and no dropped frame, with all 32 windows returning a record in every frame (whole
sign-off of commit 81822a9).

Floorplan
~~~~~~~~~

The L, its data flow, the macro arrangement, the pin sides and order and the keep-outs are those of
``dre``. Only the joint and the notch change. Scaling the whole L evenly would give the joint under
the patch store little of the new area, while the tracker and the frame sequencer, which sit there,
take all of the new cells. So the legs keep the widths that their macros set, and the joint grows.

=============================== ============================= ==========================================
Item                            Figure                        Derivation
=============================== ============================= ==========================================
Bounding box                    2,820 x 2,200 um, 6.204 mm2   ``dre``'s width, 190 um taller
Notch                           1,525 x 1,220 um, 1.861 mm2   30.0% of the bounding box
L                               4.344 mm2                     bounding box less notch
Core                            4.246 mm2                     10 um from the outer edges, 5 um from
                                                              the notch edges
Cells after scan and placement  1.201 mm2                     first placed scan netlist at 32 windows
Utilization                     51.5%                         (cells + macros) / core
South leg                       2,820 x 980 um                as in ``dre``
West leg                        1,295 x 2,200 um
Joint                           1,295 x 630 um, 0.816 mm2     the west leg under the patch store
=============================== ============================= ==========================================

The joint is 190 um taller than in ``dre``, and the patch store and everything above it move up by
that much. That alone would leave the notch at 32.6% of the bounding box. Its west edge is then set
135 um further east to bring it back to 30%, which widens the joint and the strip east of the patch
store, where the patch writes and read registers run. The south leg keeps the 980 um that the line
buffers and their channel need. The joint grows from 0.510 mm2 to 0.816 mm2. The outline was fixed
from the first placed scan netlist and is now frozen in dre32's locked limits as the goal
``die_area_um2`` of at most 6,204,000 um2 (the bounding box), from release 1.2 on.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

The schedule is that of ``dre``: ``sram_clk`` 1.0 ns ahead of the flops' mean latency at slow, every
``clk_core`` sink within 2.7 ns of insertion delay, flop skew within 0.6 ns and each macro pin within
100 ps of its plan. In release 1.0 the farthest macro branch set the flops' mean, 2.218 ns at slow
in sign-off, of which 0.68 ns was the delay chain at the root, and the latest sink arrived at
2.474 ns. The budget for dre32 follows from its geometry:

* The clock pins sit at the notch's inner corner, 135 um further east. The line buffers do not move,
  so their branches, the longest of ``dre``, are 135 um shorter. The farthest patch macro branch
  grows by about 280 um but stays shorter than the line buffer branches. The slowest branch, and
  with it the root delay, is therefore no larger than in ``dre``.
* The flops' tree has 18% more sinks over a 10% larger L, one level of fan-out at most more, about
  0.1 ns more at slow.
* The flops' mean latency is budgeted at 2.218 + 0.1 = 2.32 ns at slow, and the latest sink at
  2.32 ns plus the 0.26 ns by which ``dre``'s latest sink followed its mean, 2.58 ns. That leaves
  0.12 ns against the limit of 2.7 ns.

The achieved latencies are in the skew schedule's dre32 section.

Power recovery of dre32
-----------------------

Release 1.3 of ``dre32`` is release 1.2's block with fine clock gating. The RTL, the ports, the
outline, the limits and the testbench stay as they are, and synthesis infers the gates on the
enables that the RTL already has. Levels ``dre`` and ``dre_eco1`` are synthesized without inference,
so releases 1.0 and 1.1 rebuild unchanged.

Release 1.2 draws 76.24 mW on the workload at the typical corner (runs/power.rst): 42.58 mW in the
registers, 16.72 mW in the clock tree, 12.40 mW in the macros and 4.54 mW in logic. Almost all of
the register power is internal power at the clock pin, which a flop draws at every edge that
reaches it whether or not its data moves. Only five unit gates stand in 1.2 (Sobel unit,
correlator and tracker on the engine enable, the lane while a disk is in flight, the register file
on its write strobe), so most of the 10,169 flops see every edge. The goal for 1.3 is at most
61.0 mW on the same workload, 20% below 1.2, with every limit of ``dre32`` still met.

Register activity
~~~~~~~~~~~~~~~~~

How often each register group changes was measured with ``make enable-activity LEVEL=dre32``,
which runs the power workload on the RTL with a value dump of every flop that synthesis keeps. The
workload run lasts 2,569.7 us, or 295,505 ``clk_core`` cycles. The front end takes a pixel in
196,608 of them (66.5%), and most of the rest is the lane's work on the last frame. A group is one RTL variable of a unit,
and a cycle counts for the group when any of its bits takes a new value at that edge. The group
share is therefore the least share of cycles in which one gate over the whole group must be open.
A register written with its old value has its enable on without a change, so the enables can be on
more often than this. The full table by variable is runs/dre32_activity.rst.

================= ======= ============= ============== ========================
Unit              Flops   Group share   1.2 registers  Flops behind an inferred
                                        (mW)           gate (first synthesis)
================= ======= ============= ============== ========================
``u_track``       2,130   13.6%         9.82           1,820
``u_frame``       1,645   1.2%          7.76           1,443
``u_lane``        2,155   16.7%         7.40           1,433
``u_patch_store`` 326     6.1%          1.48           0
``u_result``      131     0.03%         0.64           129
``u_regs``        719     0.01%         0.48           646
``u_ring``        2,138   57.1%         11.61          0
``u_sobel``       344     51.2%         1.85           0
``u_fifo``        299     70.5%         1.24           0
``u_bridge``      123     0.09%         0.28           0
``u_rst_*``       6       under 0.1%    0.02           0
total             10,016                               5,471
================= ======= ============= ============== ========================

The group share of a unit is weighted by the flops of its groups, each at its own clock (the
FIFO's write side and the bridge's host side run on ``clk_pix`` and ``clk_cfg``). The flop counts
are those of synthesis, without the 153 spare flops of the layout.

Most of the state of the tracker, the frame sequencer, the register file, the result port and the
lane holds its data for most of the run:

* The frame sequencer's settings copies (1,234 flops) change three times in the run and hold for
  up to 218,320 cycles (1.9 ms). Only its pixel and position counters (34 flops) move with the
  stream.
* The tracker's peak tables (1,472 flops) change in 0.6% of cycles, one window's entry at a time,
  while its score history (336 flops) moves with every pixel.
* The register file's settings change only when the host writes, in 0.01% of cycles, and the
  result port's 131 flops change twice for each record.
* The lane is busy in 64.5% of the cycles (96 disks). Its geometry pipeline changes in about half
  of all cycles and its accumulators in about a quarter, while its sequencer and solver fields hold
  for whole passes.

The correlator and the Sobel unit advance with every pixel, as expected.

Inferred clock gates
~~~~~~~~~~~~~~~~~~~~

Synthesis puts a gate on every group of flops that is loaded under a condition and is at least
4 bits wide. The gate is the kit's scan-enabled latch gate ``sg13g2_slgcp_1``, the same cell that
``dre_clk_gate`` wraps, and it replaces the enable multiplexers of its flops. The first synthesis
of 1.3 (commit ff82af0) inferred 1,176 gates for 5,471 flops and left 95 flops in sets below the
minimum width ungated. It gave 55,803 cells with the gates, against 66,429 in release 1.2. The
cells-per-unit report of synthesis gives 54,627, because it does not read the inferred gates'
names and so leaves the 1,176 gates out.

============= ====== ======================= ============================
Unit          Gates  Flops behind the gates  Gates under a unit gate
============= ====== ======================= ============================
``u_track``   390    1,820                   390 (tracker's gate)
``u_lane``    307    1,433                   253 (lane's gate)
``u_frame``   294    1,443                   0
``u_regs``    159    646                     151 (write-strobe gate)
``u_result``  26     129                     0
total         1,176  5,471                   794
============= ====== ======================= ============================

The patch store gets no gate, because its read registers and patch word load on every cycle in the
RTL and so have no enable to infer from.

These flops are left out of inference and keep the clock that they have:

=================================== ===========================================================
Flops                               Reason
=================================== ===========================================================
Sobel unit and correlator           They advance with every pixel, so at most the idle share of
                                    their clock power is at stake. They already sit under unit
                                    gates whose branches also carry the line buffers' scheduled
                                    clocks, and a second stage there buys little.
Pixel FIFO, both sides              Its words and pointers are the crossing to ``clk_core``, and
                                    its read side is never gated.
Register bridge                     Every flop is a crossing flop or a synchronizer stage.
Register file read data             ``access_read_data`` is held for ``clk_cfg`` and is named in
(``u_regs.access_read_data``)       the crossing table.
Reset synchronizers                 They must see every edge to release a reset.
=================================== ===========================================================

Every flop that the crossing table of ``dre32``'s sign-off configuration names is in one of these
rows. Macro clock pins are not gated by inference and keep their scheduled branches in
``sram_clk``.

Test
~~~~

Synthesis ties the test enable of an inferred gate low. The scan stage then connects the test
enable of every gate cell, found by a query on the cell, to ``scan_en``, as the RTL does for the
unit gates (1,176 joined at ``dre32``, none at ``dre``). With ``scan_en`` high every gate is open, so
every flop is clocked in shift, and in capture the functional enables work as in operation. The
chains keep their counts and clock domains. The scan shift simulation through every chain fails on
any flop that does not shift.

Clock plan
~~~~~~~~~~

The inferred gates stand in the flops' group of the schedule, below the root, and are placed near
their flops. The tree is balanced through them, so a gate's delay replaces buffering instead of
adding to it. The limits are those of ``dre32``, and the 1.3 figures are those of the released
layout in sign-off's extraction (runs/dre32_power_recovery.rst):

================================ ============ ================ ====================================
Figure at slow                   Limit        Release 1.2      Release 1.3
================================ ============ ================ ====================================
Latest ``clk_core`` sink         2.7 ns       2.512 ns         2.541 ns
Flop skew                        0.6 ns       0.405 ns         0.335 ns
``sram_clk`` pins against plan   100 ps       +42 ps worst     +39 ps worst
================================ ============ ================ ====================================

The insertion budget is the risk. A gate and its local tree take about 0.3 to 0.5 ns at slow, and
1.2's latest sink leaves only 188 ps to the limit. A gate cascaded under a unit gate adds a stage,
which is the case for the 794 gates under the tracker's, the lane's and the register file's gates.
In 1.2 the latest sink is a patch store read register in the west leg and the earliest is the
correlator's score bank. The patch store gets no inferred gate, so its branch keeps the stages
that it has. The clock tree stage must show the latest sink within 2.7 ns and the flop skew within
0.6 ns before routing, with the tracker and lane cascades checked first. A gate stage can also
come out of the shared root delay chain, with padding only on the ungated flops, so that
``sram_clk`` keeps its lead.

A gate's enable must arrive before the gate's own clock edge, which is earlier than its flops' edge
by the gate and the local tree below it. The gating checks are timed in both modes at slow and fast
like any other path. The enables that come out of deep logic (the tracker's peak compare, the
frame's window select, the divider's saturation) are the first suspects. Hold at the gate enables
counts toward the hold-buffer limit (1.2: 0.43% of cell area).

Area and utilization
~~~~~~~~~~~~~~~~~~~~

A gate replaces the enable multiplexers of its flops, about 18 um2 for each gated flop against
about 27 um2 for a gate shared by four or more. Cell area falls by roughly 0.1 mm2, and the
utilization of the frozen L by about two points, to near 50%. The outline stays frozen and
nothing is added to fill it, so for 1.3 the floorplan check holds the core to a ceiling of 54% and
the joint to its own density limit, and records the figure. In 1.3 the cell area fell by 0.030
mm2 only (1.233 against 1.263 mm2 routed, hold buffers included), and the L's core is 50.1% placed
and 52.2% routed, within the ceiling (runs/dre32_power_recovery.rst).

Power estimate
~~~~~~~~~~~~~~

The estimate of 1.3 starts from 1.2's power by unit and the activity above. The estimate counts only the
units whose flops get inferred gates and whose data holds:

================================== ============= ============ =========================================
Part                               1.2 (mW)      Saving (mW)  Basis
================================== ============= ============ =========================================
Tracker, frame sequencer, result   19.70         about 16     four fifths of their register power
port and patch store registers
Lane registers                     7.40          about 3      two fifths, since its pipeline moves in
                                                              most of the cycles in which it is busy
Clock tree leaves                  16.72 (tree)  2 to 4       leaf buffers below a closed gate do not
                                                              switch
New gates                          -             about -3     the gates' own power
Total                              76.24         about 19     about 57 mW for 1.3
================================== ============= ============ =========================================

The estimate leaves out the FIFO, the crossing flops of the bridge and the register file. Both
sides of the FIFO and every crossing flop keep their clocks, and the register file already sits
behind its write-strobe gate, so none of their power is counted as saved. The correlator and the
Sobel unit are left out of inference, and the macros and logic are taken as in 1.2.

Two findings of the first synthesis move the estimate a little. The patch store gets no inferred
gate, so its 1.2 mW of the saving cannot appear, and 646 register file flops do get gates under the
write-strobe gate, of which the estimate counts nothing. The estimate is therefore about 58 mW,
still below the goal of 61.0 mW.

The power figure is the sign-off command's, which runs the workload on the final netlist, so the
gated clocks count. It is an estimate in the same sense as 1.2's, since it rests on the typical
corner alone and on the macros' abstract models. runs/power.rst gives 1.3
against 1.2 by group and by unit (``scripts/power_breakdown.py --gates``), with the clock gates
as a group of their own and the share of flops behind an inferred gate in each unit.

Speed grade dre32_150
---------------------

Level ``dre32_150`` is release 1.3 of ``dre32`` with ``clk_core`` at 150 MHz. Some cameras clock the
chip's core faster than 115 MHz, and at 150 MHz the lane's budget for 32 disks (67,584 cycles) takes
0.45 ms of the 0.655 ms pattern instead of 0.59 ms. A later derivative with up to 46 windows then
keeps the full pattern rate, since 46 x 2,112 = 97,152 cycles fit in the 98,304 core cycles of a
pattern. The top ``dre32_150`` has exactly the ports of ``dre32`` and holds the engine as ``u_dre``.
The pins, the L outline, the macros and their places, the clock gating, scan, the modes and the
testbench are those of ``dre32``. ``dre32`` itself stays at 115 MHz, and it, ``dre`` and
``dre_eco1`` keep building byte for byte.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Only ``clk_core`` changes. The sensor front end, the serializer and the register master stay as
they are, so the other clocks and every port budget keep their values in ns.

=============== =================== ================= ================
Clock           Period              Setup uncertainty Hold uncertainty
=============== =================== ================= ================
``clk_core``    6.666 ns (150 MHz)  0.20 ns           0.05 ns
``clk_pix``     10.0 ns             0.30 ns           0.05 ns
``clk_cfg``     50.0 ns             1.50 ns           0.05 ns
scan shift      40.0 ns on all      1.20 ns           0.05 ns
=============== =================== ================= ================

A core cycle is 2.029 ns shorter than at 115 MHz, and the uncertainty, 3% of the period, gives
0.06 ns back. A full-cycle ``clk_core`` path of 1.3 therefore fails at 150 MHz when its setup slack
at slow was below +1.969 ns. The same holds for the result port and ``res_ready``, whose delays stay
in ns, and for the paths to and from the macros, whose ``sram_clk`` lead stays 1.0 ns. The pixel
FIFO sees 1.5 core cycles for each pixel instead of 1.15.

Paths of 1.3 at the new period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts below time the layout of 1.3 as it was signed off. ``make LEVEL=dre32 slack-classes
WORST_PATHS_RUN=DIR`` (flow/slack_classes.tcl) reads the sign-off run's own layout and slow
extraction with ``dre32``'s functional constraints, takes one path per ``clk_core`` endpoint and
classes it by unit and register. A clock gate is classed by the register that drives its enable,
and a macro by its pin bus. It was run on the whole sign-off run of the released layout (commit
a38f59c, recorded in 72f58cb), where it finds the sign-off report's worst slack of +1.835 ns again.
The last row below is the same run with ``SLACK_CLASS_LIMITS`` extended to 2.6. No endpoint
below +2.6 ns is a crossing or is captured by another clock.

===================================== =========== ==================================
Setup slack at 115 MHz (func, slow)   Endpoints   Slack at 150 MHz
===================================== =========== ==================================
below +1.969 ns                       3           negative
below +2.2 ns                         86          below +0.23 ns
below +2.5 ns                         727         below +0.53 ns
below +2.6 ns                         893         below +0.63 ns
===================================== =========== ==================================

By unit, with the worst endpoint of each:

================= ============= ======= ====== ====== ========= =================
Unit              Endpoints     <1.969  <2.2   <2.5   Worst     Worst at 150 MHz
================= ============= ======= ====== ====== ========= =================
``u_frame``       registers     2       4      15     +1.835    -0.134
``u_lane``        registers     1       63     266    +1.952    -0.017
``u_track``       registers     0       2      13     +2.024    +0.055
``u_track``       gate enables  0       12     112    +2.100    +0.131
``u_frame``       gate enables  0       5      48     +2.102    +0.133
``u_ring``        registers     0       0      3      +2.220    +0.251
``u_patch_store`` registers     0       0      257    +2.232    +0.263
``u_regs``        registers     0       0      2      +2.374    +0.405
``u_lane``        gate enables  0       0      10     +2.407    +0.438
``u_result``      registers     0       0      1      +2.432    +0.463
total                           3       86     727
================= ============= ======= ====== ====== ========= =================

Three endpoints fail outright. Two are the frame's window select (``lane_bank`` to
``window_peak_y``, +1.835 ns), and one is the lane's geometry product (``u_geom.e_3`` to
``u_geom.ue_4``, +1.952 ns). The divider's remainder follows at +1.972 ns, 3 ps above the line.
Below +2.2 ns the lane holds most of the endpoints: the accumulator sums (19), the divider's
remainder (10), the geometry sums and products and the multiply-accumulate. The tracker's pending
flags and the gates behind its peak compare come next. Below +2.5 ns the patch store's read
register adds its whole width (256 bits between +2.232 and +2.5 ns), and the accumulator sums
reach 101. Synthesis and placement therefore have to move a wall of paths, not a few.

The path groups that bound the new period, each at its worst endpoint:

=========================================== ============ ================ ========================
Group                                       1.3, 115 MHz At 150 MHz       Worst path
                                                         (estimate)
=========================================== ============ ================ ========================
Frame's window select                       +1.835 ns    -0.13 ns         ``u_frame.lane_bank`` to
                                                                          ``window_peak_y[7]``
Lane's geometry product                     +1.952 ns    -0.02 ns         ``u_geom.e_3[10]`` to
                                                                          ``u_geom.ue_4[15]``
Divider's remainder                         +1.972 ns    +0.003 ns        ``u_frame.lane_m10[1]`` to
                                                                          ``u_div.remainder[18]``
Tracker's peak compare into its gates       +2.100 ns    +0.13 ns         ``u_track.in_bank`` to
                                                                          ``clockgate$_1067``
Patch read, ``A_DOUT`` to the read register +2.232 ns    +0.26 ns         ``u_ps_b1m1`` to
                                                                          ``read_register[223]``
``res_ready``                               +2.432 ns    +0.46 ns         to
                                                                          ``u_result.record_accepted``
Core reset recovery                         +2.510 ns    +0.54 ns         ``u_rst_core.held`` to
                                                                          ``u_geom.u_sum[30]``
Patch address into the macros               +2.591 ns    +0.62 ns         ``u_track.g_macro[1]`` to
                                                                          ``u_ps_b1m1`` ``A_ADDR``
Line buffer reads (correlator)              +2.912 ns    +0.94 ns         ``u_lb_ring1`` ``B_DOUT``
                                                                          to ``u_ring.enter``
Line buffer read (Sobel unit)               +3.085 ns    +1.12 ns         ``u_lb_sobel`` ``B_DOUT``
                                                                          to ``read_above``
=========================================== ============ ================ ========================

A figure at 150 MHz is the slack at 115 MHz less 1.969 ns. It is an estimate until the first
placement at the new period, because synthesis will choose other adder and compare structures and
placement will size and buffer for the tighter clock.

The gating checks of 1.3 (``make gating-checks LEVEL=dre32`` on the released final layout, in the
flow's own extraction) time 1,181 gates in both modes at slow and fast, with no negative slack. Their
worst setup check is the tracker's peak compare into ``clockgate$_1067``, +2.014 ns at slow, or
+0.045 ns at 150 MHz. Sign-off's extraction gives the same check +2.100 ns, so the two extractions
differ by 86 ps on the enables that matter most. The Sobel unit's and the correlator's unit gates
take their clock at the root and need their enables a whole tree latency (about 2 ns at slow)
early, but neither appears below +2.6 ns. If an enable cannot meet its check at 6.666 ns, its
registers can be left out of inference by name, with the reason and the power that it costs
written in the level's run record.

Macro budgets
~~~~~~~~~~~~~

The kit's Liberty at slow gives these figures at the lightest input slew and output load:
6.417 ns of read access for the single-port 512x64 and 5.255 ns for the two-port 256x32 (either
port), and a setup of 0.31 to 0.47 ns on ``MEN`` and ``WEN``. With ``sram_clk`` 1.0 ns ahead of
the flops the budgets at 6.666 ns are:

=============================== =================================== ============ ================
Path                            Left for wire, setup and OCV        1.3, 115 MHz At 150 MHz
                                                                                 (estimate)
=============================== =================================== ============ ================
Patch read to the read register 6.666 - 0.20 - (6.417 - 1.0) = 1.05 +2.232 ns    +0.26 ns
Line buffer read to the window  6.666 - 0.20 - (5.255 - 1.0) = 2.21 +2.912 ns    +0.94 ns
flops
Flops into a macro pin          6.666 - 0.20 - 1.0 = 5.47, less the +2.591 ns    +0.62 ns
                                pin's setup
=============================== =================================== ============ ================

The patch read is the tight one. Of its 1.05 ns, the macro's load, the wire and 5% OCV on a 6.4 ns
access already take about 0.8 ns in 1.3's layout. The read register therefore stays at the macro's
pin edge, and the lead must not shrink by more than about 0.2 ns. A longer lead would help the
reads but can only come from delaying the flops' tree, and the latest sink of 1.3 (2.541 ns) leaves
0.159 ns to the limit of 2.7 ns. The schedule therefore keeps 1.0 ns at slow unless a path report
asks for another value within that room.

Cycle counts
~~~~~~~~~~~~

Every cycle count of this specification stays exact at 150 MHz, and the locked testbench checks
them. The bank is complete from S+276, a first disk that stops after its first pass has its
record enter the result port at T+387, pixel n of a pass comes 331 cycles after pixel n of the pass
before, and a fitted disk measures 1,986 cycles with pass gaps of 75. The 1,986 cycles are 6 x (256 + 75), so the budgets of
2,112 cycles per disk and 96 per pass gap share one reserve of 21 cycles per pass, and no stage can
be added to a counted path.

Where a placed report shows that synthesis and placement cannot close a path, the RTL may change
in only three ways: logic is restructured within its cycle, a register is duplicated to cut a
fan-out, or a value is computed a cycle earlier where its inputs are ready a cycle earlier. The
accumulators and chord sums still take a new term every cycle. A changed module is a file of its
own outside rtl/, listed only by the design file of ``dre32_150``, so rtl/ and the netlists of
``dre`` and ``dre32`` do not move. No multicycle path is used without a proof or a testbench
assertion.

The testbench takes the core period from ``+period_ns``, and every run of ``dre32_150`` (RTL,
netlists, coverage, mutants, scan shift and the power workload) passes ``+period_ns=6.666``.
From release 1.4.1 the bench runs that period to the picosecond (it ran 6.668 ns before). The
throughput goals are those of ``dre32`` (at most 2,112 cycles per disk and 96 per pass gap, no
dropped frame, a record from all 32 windows in every frame).

Clock plan, hold and area
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree keeps the structure and schedule of 1.3, whose figures at slow in sign-off's
extraction are the starting point (runs/dre32_power_recovery.rst): latest sink 2.541 ns against
2.7 ns, flop skew 0.335 ns against 0.6 ns, and the worst ``sram_clk`` pin +39 ps against 100 ps.
The insertion limit leaves 0.159 ns, so the tree cannot buy time for the patch reads, and any
useful skew on the flops' side must stay within that room.

Hold does not depend on the period, but a hold buffer on a path that is also near-critical for
setup now costs setup. The ECO stage of 1.3 added 1,762 hold buffers (1.20% of cell area, 0.43% in
1.2), and their cause was not analysed. It must be found on 1.3's reports and fixed at the cause in
the new level's flow before closure.

Sizing and buffering for the faster clock raise the cell area, perhaps by 5% to 10% (an estimate).
1.3 has 1.233 mm2 of cells and 0.985 mm2 of macros in a core of 4.246 mm2, 52.2% routed, and the
joint is 40.2% routed (runs/dre32_power_recovery.rst). 5% to 10% more cell area gives about 53.7%
to 55.1%. The outline is frozen and nothing is added to fill it, so the floorplan check holds the
core to a ceiling of 56% routed, about four points for repair, and the joint to 70%.

Power and size
~~~~~~~~~~~~~~

The estimate scales each group of 1.3 (runs/power.rst, whole sign-off run of a38f59c's layout) by
150/115. The workload and its frames are the same, so almost every group draws in proportion to
the clock.

=========== ============ ===========================
Group       1.3 (mW)     At 150 MHz (mW, estimate)
=========== ============ ===========================
clock tree  16.62        21.7
registers   26.72        34.9
logic       4.24         5.5
macros      12.40        16.2
total       59.98        78.2
=========== ============ ===========================

The level should draw about 78 mW, and the project's own goal is at most 82.0 mW on
``power_mw`` at the typical corner. The macro row is the roughest, because the line buffers work
at the pixel rate, which does not change. The cells added for the faster clock are in no row. The
static drop rises by the same share, from 0.042% to about 0.054%, far under 1.5%.

1.3 signed off with 55,795 cells. About 10% more for the faster clock gives about 61,000 cells,
and the level's ceiling is 122,000, twice that.

Results
~~~~~~~

The RTL stayed as it is: at the first placement every logic class met its path at 6.666 ns, and
only the macro reads failed before the tree gave them the ``sram_clk`` lead (runs/
dre32_150_first_layout.rst). Synthesis runs at high effort for this level, and its ECO stage gives
hold cells only to ends under the margin, which took the ECO stage's hold cells from 1,536 to 36
(runs/dre32_hold_buffers.rst). The whole sign-off run of the layout of commit 335dd5f
(runs/dre32_150_signoff.rst) gave:

===================================== ==================== ===================================
Figure                                Result               Estimate above
===================================== ==================== ===================================
Setup at slow, worst path             +0.085 ns, a gate    -0.13 ns, the window select
                                      enable of the
                                      tracker
Patch read                            +0.117 ns            +0.26 ns
Hold at fast                          +0.054 ns
Cells synthesized                     54,666               about 61,000
Core utilization, routed              51.9%                53.7% to 55.1%
Latest ``clk_core`` sink, skew        2.409 ns, 0.276 ns   2.541 ns, 0.335 ns as in 1.3
Power on the workload                 69.09 mW             about 78 mW
Static drop                           0.051%               about 0.054%
===================================== ==================== ===================================

The window select, the lane's geometry product and the divider came out between +0.24 and
+0.42 ns (runs/worst_paths.rst): synthesis and placement at the new period closed what the slacks
of 1.3 had put below zero.
Power stayed under the estimate mainly in the macros and registers, whose gated activity does not
scale with the clock (runs/power.rst). That run ended SIGNOFF OPEN: the
then locked testbench's own check that its FIFO reset sweep met every core cycle failed with its
seed at this period, while every trial's outcome was allowed, and the coverage and mutant runs
stopped behind it (runs/dre32_150_reset_sweep.rst). Release 1.4.1 places the sweep's trials from
both clocks' edges, two in each core cycle at any ratio, and the same layout then passed: SIGNOFF
PASS in the whole run of cffe9c9, with coverage of 99.6% and 99.2% and mutants of 90.0% and 95.0%
(runs/dre32_150_signoff.rst).
