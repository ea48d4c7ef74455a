=====================================
Singaraja-ZFE interface specification
=====================================

Singaraja-ZFE takes three focal planes of a line sensor, 2,048 columns per
slice, and returns for each column the pixel of the sharpest plane with its
plane index. At the end of each line it gives the stage controller a new
32-bit z setpoint. It also passes the frame writer's 256-bit archive bus from
west to east, and it is configured and observed through 32-bit APB3
registers.

This document defines what is seen at the ports and registers of the top
(``zfe_top``) and of the slice (``zfe_slice``). Widths are given for
``NUM_SLICES`` = 8. The ports of the ``clk`` and ``apb_clk`` domains are
sampled, or launched, at the rising edge of their clock.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, up to 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``pix_valid``
     - in
     - 8
     - ``clk``
     - bit k: slice k's pixels are valid in this cycle
   * - ``pix_last``
     - in
     - 8
     - ``clk``
     - bit k: slice k's pixel is the last of its line (only with
       ``pix_valid``)
   * - ``pix_plane0``, ``pix_plane1``, ``pix_plane2``
     - in
     - 128 each
     - ``clk``
     - bits ``16k+15:16k``: slice k's pixel of that plane, unsigned
   * - ``fuse_valid``
     - out
     - 8
     - ``clk``
     - bit k: slice k's fused pixel is valid in this cycle
   * - ``fuse_pixel``
     - out
     - 128
     - ``clk``
     - bits ``16k+15:16k``: slice k's fused pixel
   * - ``fuse_plane``
     - out
     - 16
     - ``clk``
     - bits ``2k+1:2k``: index (0 to 2) of the plane that slice k's fused
       pixel comes from
   * - ``arc_in_valid``, ``arc_in_data``
     - in
     - 1, 256
     - ``clk``
     - archive word from the frame writer's west side
   * - ``arc_out_valid``, ``arc_out_data``
     - out
     - 1, 256
     - ``clk``
     - archive word to the east side
   * - ``sp_valid``
     - out
     - 1
     - ``clk``
     - high for one cycle when a new setpoint is issued
   * - ``sp_z``
     - out
     - 32
     - ``clk``
     - setpoint, two's complement in z units, held until the next one
   * - ``sp_surface``
     - out
     - 1
     - ``clk``
     - surface that ``sp_z`` belongs to, held with it
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 8
     - ``apb_clk``
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - APB3 response
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, 800 MHz, used only while ``test_mode`` is 1
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the shift phases for all flops
   * - ``scan_en``
     - in
     - 1
     - phase 0
     - 1 shifts, 0 captures, one shift cycle ahead
   * - ``scan_in``, ``scan_out``
     - in, out
     - 47 each (``5 x NUM_SLICES + TOP_CHAINS``, ``TOP_CHAINS`` = 7)
     - the chain's phase
     - bits ``5k+4:5k`` are slice k's chains, the highest ``TOP_CHAINS``
       bits are the top's own

The pixel and fused-pixel ports of slice k lie on the south and north edge
directly under and over that slice, and connect to it without a register in
the top. The archive ports are on the west and east edges, and the clock,
reset, test and APB ports as given in the integration notes. The bounds
between the two clock domains in this document hold with ``clk`` at 1.1 GHz
and ``apb_clk`` at up to 100 MHz.

Slice ports
===========

All slice inputs are registered at the slice boundary and all outputs come
from registers. The slice's clock is ``clk`` in ``func`` and its phase in
test, and its reset ``rst`` is synchronous and active high. Like every other
input, ``rst`` passes the slice's input register first, so the slice's flops
are in reset from the second edge that samples ``rst`` = 1 to the second
edge that samples ``rst`` = 0. The top drives ``rst`` one cycle ahead of its
own reset for that reason.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 56

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - clock from the top's clock mux
   * - ``rst``
     - in
     - 1
     - south
     - synchronous reset, active high
   * - ``cfg_enable``
     - in
     - 1
     - south
     - sampled at each line boundary
   * - ``cfg_threshold``
     - in
     - 19
     - south
     - sampled with ``cfg_enable``
   * - ``pix_valid``, ``pix_last``
     - in
     - 1 each
     - south
     - as the top's bits for this slice
   * - ``pix_plane0``, ``pix_plane1``, ``pix_plane2``
     - in
     - 16 each
     - south
     - as the top's fields for this slice
   * - ``fuse_valid``, ``fuse_pixel``, ``fuse_plane``
     - out
     - 1, 16, 2
     - north
     - as the top's fields for this slice
   * - ``con_valid``
     - out
     - 1
     - north
     - high for the six beats of a line's totals
   * - ``con_data``
     - out
     - 16
     - north
     - beat data
   * - ``arc_in_valid``, ``arc_in_data``
     - in
     - 1, 256
     - west
     - archive word from the west neighbour
   * - ``arc_out_valid``, ``arc_out_data``
     - out
     - 1, 256
     - east
     - archive word to the east neighbour, one cycle after ``arc_in_*``.
       ``arc_out_data`` keeps the last word shown valid while
       ``arc_out_valid`` is 0, also through a reset.
   * - ``scan_en``
     - in
     - 1
     - south
     - this slice's phase group enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - south
     - five scan chains

Pixel input and lines
=====================

A line is the run of valid pixels up to and including the one with
``pix_last``. Each slice counts its valid pixels from column 0, and a normal
line has exactly 2,048. Pixels may come in every cycle, and ``pix_valid`` may
drop for any number of cycles inside a line, which only delays the outputs
that depend on the missing pixels. Between a line's last pixel and the next
line's first pixel the input must be idle for at least 8 cycles
(``MIN_BLANK``). The sensor's normal blanking is 152 cycles.

After a core reset a slice discards the pixels until it has seen one
``pix_last``. The pixel after it is column 0 of the first line that the slice
knows. Each slice samples ``cfg_enable`` and ``cfg_threshold`` together at
every line boundary (the cycle in which a valid ``pix_last`` is in its input
register), so a configuration applies to whole lines only. A line that starts
disabled is ignored entirely. It writes no line buffer and produces no fused
pixel and no totals.

After a disabled line, a reset or a line error, the next two enabled lines
only fill the line buffers (fill lines). The third is the first measured line.
Fill lines produce no fused pixels but still send totals, which are zero.

Fused output
============

The fused pixels emitted while line n arrives belong to row n-1. For each
plane the centre pixel ``c`` of row n-1 has its eight neighbours ``n`` above
it in row n-2, ``s`` below it in row n, ``w`` and ``e`` beside it, and the
diagonals ``nw``, ``ne``, ``sw`` and ``se``. Column -1 repeats column 0 and
column 2,048 repeats column 2,047, separately in each row. The focus measure
is the unsigned 19-bit value

``FM = |2c - w - e| + |2c - n - s| + ((|2c - nw - se| + |2c - ne - sw|) >> 1)``

and it counts as 0 when it is below ``THRESHOLD``. The plane with the largest
``FM`` wins, ties going to the lowest index. ``fuse_pixel`` is that plane's
centre pixel and ``fuse_plane`` its index.

The fused pixel of column c leaves (``fuse_valid`` = 1) 9 cycles after column
c+1 of line n is in the slice's input register, so it follows the input's
gaps. The last column leaves 10 cycles after the ``pix_last`` pixel is in the
input register. Column 2,047 of a long line leaves 10 cycles after it is in
the input register, as a last column does. A measured line therefore gives
exactly 2,048 fused pixels in column order. ``fuse_pixel`` and ``fuse_plane``
are 0 whenever ``fuse_valid`` is 0.

Example. With ``THRESHOLD`` = 0, suppose a plane's centre pixel is 1,000, the
west and east neighbours 600 and 800, the north and south 900 and 900, and the
diagonals ``nw``, ``se``, ``ne``, ``sw`` 700, 700, 1,000 and 1,000. Then
``FM = 600 + 200 + (600 + 0) / 2 = 1,100``.

Line totals
===========

Each slice sums each plane's ``FM`` over the emitted columns of the line into
a 30-bit total. At the end of each enabled line (fill, measured or in error),
the slice sends the three totals as six beats with ``con_valid`` high, in the
6 cycles that start 10 cycles after the ``pix_last`` pixel is in the input
register. Gaps in ``pix_valid`` do not move the beats, and the beats of two
lines never overlap.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``con_data[15:14]``
     - ``con_data[13:0]``
   * - 0
     - ``total0[15:14]``
     - ``total0[13:0]``
   * - 1
     - measured, error
     - ``total0[29:16]``
   * - 2
     - ``total1[15:14]``
     - ``total1[13:0]``
   * - 3
     - 0, 0
     - ``total1[29:16]``
   * - 4
     - ``total2[15:14]``
     - ``total2[13:0]``
   * - 5
     - 0, 0
     - ``total2[29:16]``

``con_data`` is 0 between beats. ``measured`` is 1 for a line that produced
fused pixels from a complete window and 0 for a fill line. ``error`` is 1 for
a line with an error (see Line errors), and a fill line in error sends zero
totals with ``measured`` = 0 and ``error`` = 1.

Archive bus
===========

A word sampled at ``arc_in_*`` at clock edge t appears on ``arc_out_*`` for
sampling at edge t + ``NUM_SLICES`` + 2 (edge t + 10 with eight slices). It
passes one register at the top's west end, one in each slice and one at the
top's east end. The bus has no back-pressure, and each word with
``arc_in_valid`` = 1 comes out exactly once, including single words and words
after any idle time. ``arc_out_data`` holds the last valid word while
``arc_out_valid`` is 0, also through a core reset, which discards the words
in flight without showing them. It is undefined until the first word after
power-up.

Setpoint
========

Collecting a line
-----------------

The top collects each slice's six beats (a delivery). A collection window
opens in the cycle o in which the first accepted beat 0 reaches the collector.
It closes complete when every slice has delivered all six beats by cycle
o + 128 (``WAIT``), and times out at cycle o + 128 otherwise, so the last
slice's beat 0 may lag the first by at most 123 cycles. Each closed window
runs the filter once and issues exactly one setpoint, and only a measured
window that is not dropped can update the filter state. A timed-out window
issues its setpoint 35 cycles after the time-out, in cycle o + 163. The rules
for missing, late and duplicate deliveries are under Line errors. While the
top is disabled it discards all beats and forgets any open window and owed
slice.

Peak
----

The plane totals ``C0``, ``C1`` and ``C2`` are the sums over all slices
(33 bits each) for planes at offsets -1, 0 and +1 plane steps. With
``N = C0 - C2`` and ``D = C0 - 2*C1 + C2`` (signed), the peak offset ``d`` is
a signed Q1.16 value (-65,536 to +65,536) found as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - ``d``
     - Status
   * - ``D < 0`` and ``|N| <= 2|D|``
     - ``q = floor(|N| * 2^16 / (2|D|))``, ``d = -q`` if ``N > 0``,
       else ``+q``
     -
   * - ``D < 0`` and ``|N| > 2|D|``
     - -65,536 if ``N > 0``, else +65,536
     - PEAK_CLAMPED
   * - ``D > 0`` and ``C0 > C2``
     - -65,536 (the plane with the most contrast)
     - PEAK_CLAMPED
   * - ``D > 0`` and ``C2 > C0``
     - +65,536
     - PEAK_CLAMPED
   * - ``D > 0`` and ``C0 = C2``, or ``D = 0``
     - no peak, the filter only predicts
     - NO_PEAK

A positive ``d`` means that the sharpest focus lies toward plane 2. When
``C0 + C1 + C2`` (35 bits) is below ``MIN_CONTRAST``, the filter also only
predicts and LOW_CONTRAST is set.

.. list-table::
   :header-rows: 1

   * - ``C0``, ``C1``, ``C2``
     - ``d``
     - Note
   * - 9,840, 9,640, 7,440
     - -39,321 (-0.6)
     - peak between planes 0 and 1, kept
   * - 6,760, 9,360, 9,960
     - +52,428 (+0.8)
     - kept
   * - 100, 600, 1,000
     - +65,536
     - beyond plane 2, clamped
   * - 900, 500, 400
     - -65,536
     - convex tail, clamped toward plane 0
   * - 500, 500, 500
     - none
     - zero denominator
   * - 600, 500, 600
     - none
     - convex and symmetric

Filter
------

Each flow-cell surface s (0 or 1) has a position ``z[s]`` and a velocity
``v[s]``, both 32-bit two's complement, taken at the row being measured. All
arithmetic is modulo 2^32, products are exact and ``>>>`` is an arithmetic
shift. The top also keeps the last three issued setpoints ``hist[0]`` (newest)
to ``hist[2]``, each with its surface and a valid bit. The active surface s is
``CTRL.SURFACE`` sampled at the start of the run, and the run uses the
``PLANE_STEP``, ``KZ``, ``KV`` and ``MIN_CONTRAST`` values that the core holds
at that moment.

An update is made when the window is measured and not dropped, a peak was
found, the contrast is at least ``MIN_CONTRAST``, and ``hist[0]`` to
``hist[2]`` are all valid with surface s. It computes

| ``zp = z[s] + v[s]``
| ``zm = hist[1] + ((d * PLANE_STEP) >>> 16)``
| ``r = zm - zp``
| ``z[s] = zp + ((KZ * r) >>> 16)``
| ``v[s] = v[s] + ((KV * r) >>> 16)``

Otherwise the run only predicts, ``z[s] = z[s] + v[s]`` with ``v[s]`` kept.
Either way the run issues ``sp_z = z[s] + 2*v[s]`` from the new values with
``sp_surface`` = s, and then shifts ``{sp_z, s, valid}`` into the history. The
other surface's state is left unchanged.

Example. With ``z`` = 1,000,000, ``v`` = 100, ``hist[1]`` = 1,000,100,
``d`` = -39,321, ``PLANE_STEP`` = 2,000, ``KZ`` = 16,384 (0.25) and
``KV`` = 4,096 (0.0625), the step term is -1,200, so ``zm`` = 998,900,
``zp`` = 1,000,100 and ``r`` = -1,200. The run gives ``z`` = 999,800,
``v`` = 25 and issues ``sp_z`` = 999,850.

The history is emptied (all entries invalid) by a core reset and whenever the
top is disabled. After enable the first two windows are fill lines and only
predict, so the first measured window also only predicts, and the first update
comes with the fourth enabled line. After a change of ``CTRL.SURFACE`` the
first three runs predict the new surface's state and the fourth may update, so
one surface's measurements never enter the other's state. A window's rows
n-2 and n were imaged under other setpoints than its centre row n-1, so the
response to a step depends on the image: a ``KZ`` near 1.0 overshoots and
rings, and at 1.0 the ringing need not decay (on rows that are alike along the
line the error alternates in sign from line to line).

Loads
-----

A load (``LOAD_CMD``) sets ``z``, ``v`` or both of one surface to ``LOAD_Z``
and ``LOAD_V``. The core captures the command when the configuration transfer
that carries it arrives. The load is applied at once, unless a filter run is
between its state read and its write-back (3 cycles). It is then applied in
the cycle after the write-back and wins over the run's result for the fields
it loads. A load therefore never waits for a line, and a position loaded while
the engine is disabled is the base of the first setpoint after enable.

``LOAD_CMD.PENDING`` clears when the acknowledge of the transfer that carried
the command is back on the APB side. With both domains out of reset, it clears
at the 4th, 5th or 6th ``apb_clk`` edge after the edge that completes the
LOAD_CMD write, so a read whose setup phase ends at the 7th edge or later
returns 0. A LOAD_CMD write with neither load bit loads nothing and sets
PENDING like any other.

Setpoint port
-------------

``sp_z`` and ``sp_surface`` change only in the cycle in which ``sp_valid`` is
1, and hold their values until the next setpoint, so the stage controller may
sample them at any time during blanking. With lines aligned across the
slices, the setpoint register is loaded within the count given in the design
specification's Latency section after the cycle in which the line's last pixel
is in the slice input registers, and at most 64 cycles after it. Setpoints
come one per line, 2,200 cycles apart at the sensor's line rate. ``sp_z`` and
``sp_surface`` are 0 after a core reset.

Registers
=========

The registers are 32-bit APB3 on ``apb_clk`` with no wait states, so
``apb_pready`` is 1 whenever the APB domain is out of reset. A write takes
effect at the edge that ends its access phase. A read returns the value held
at the edge that ends its setup phase, and the response is decided at that
edge too. An address that is not in the map, or whose two low bits are not 0,
returns ``apb_pslverr`` = 1 and read data 0 and changes nothing. A write to a
read-only register is ignored without an error. While LOAD_CMD reads
PENDING = 1, a write to LOAD_Z, LOAD_V or LOAD_CMD is refused with
``apb_pslverr`` = 1 and has no effect, so the core always loads the values
that were in place when the command was written.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 8 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - rw
     - 0
     - [0] ENABLE, [1] SURFACE (active surface)
   * - 0x04
     - THRESHOLD
     - rw
     - 0
     - [18:0] focus-measure threshold
   * - 0x08
     - PLANE_STEP
     - rw
     - 0
     - [15:0] distance between planes in z units, unsigned
   * - 0x0C
     - KZ
     - rw
     - 0
     - [16:0] position gain, unsigned Q1.16
   * - 0x10
     - KV
     - rw
     - 0
     - [16:0] velocity gain, unsigned Q1.16
   * - 0x14
     - MIN_CONTRAST
     - rw
     - 0
     - [31:0] minimum of ``C0 + C1 + C2`` for an update
   * - 0x18
     - LOAD_Z
     - rw
     - 0
     - [31:0] position to load
   * - 0x1C
     - LOAD_V
     - rw
     - 0
     - [31:0] velocity to load
   * - 0x20
     - LOAD_CMD
     - w, r
     - 0
     - write [0] load z, [1] load v, [2] surface; read [0] PENDING
   * - 0x24
     - STATUS
     - r, w1c
     - 0
     - sticky event bits, see Status bits
   * - 0x28
     - LINE_COUNT
     - r
     - 0
     - setpoints issued since the core reset or since the core's copy of
       CTRL.ENABLE last rose, wraps at 2^32
   * - 0x2C
     - SETPOINT
     - r
     - 0
     - last ``sp_z``
   * - 0x30, 0x34
     - TOTAL0_LO, TOTAL0_HI
     - r
     - 0
     - ``C0[31:0]``, and ``C0[32]`` in bit 0
   * - 0x38, 0x3C
     - TOTAL1_LO, TOTAL1_HI
     - r
     - 0
     - ``C1`` as above
   * - 0x40, 0x44
     - TOTAL2_LO, TOTAL2_HI
     - r
     - 0
     - ``C2`` as above
   * - 0x48
     - PEAK
     - r
     - 0
     - ``d`` of the last measured window, sign-extended
   * - 0x4C, 0x50
     - Z0, V0
     - r
     - 0
     - surface 0 state
   * - 0x54, 0x58
     - Z1, V1
     - r
     - 0
     - surface 1 state
   * - 0x5C
     - INFO
     - r
     - ``NUM_SLICES``
     - [7:0] ``NUM_SLICES``

Bits that are not listed read as 0 and ignore writes. The totals are the sums
of the last window that closed complete without a second delivery, also when
it was dropped for LINE_ERROR or SLICE_MISMATCH. They are 0 for a fill line,
and a window that timed out or saw a second delivery leaves them unchanged.
``Z0`` to ``V1`` are the states after the last run or load.

PEAK is the ``d`` of the last measured window that was not dropped, and 0 when
no peak was found in it. A fill line, and a window that was dropped for any
reason under Line errors, timed out included, leave it unchanged. A core reset
clears it.

LINE_COUNT counts the setpoints issued since the core last saw CTRL.ENABLE
rise. The count returns to 0 when the core takes a configuration copy with
ENABLE = 1 while its own copy is 0, and counts each setpoint issued after that
cycle, also the setpoint of a window that closed before the rise. A core reset
clears it, and the first copy with ENABLE = 1 after the reset is such a rise.
The count wraps from 2^32 - 1 to 0; no bench run reaches that, and the proof
of the split counter under ``make formal`` covers it.
Software therefore reads the setpoints of the current imaging run without a
read at its start. The cases in which the change meets other events are listed
under Requests that meet.

Configuration and status refresh
--------------------------------

The core does not see single register writes. The APB side sends a copy of all
configuration registers, with the load command, over and over, and the core
takes each copy whole. Likewise the core sends a snapshot of its status, the
results of the last run and the events since the previous snapshot, over and
over to the APB side. Every value of a snapshot belongs to the run that its
LINE_COUNT counts last, or to a load after that run. The two refresh times
bound when a change is seen on the other side.

.. list-table::
   :header-rows: 1

   * - Direction
     - Bound
   * - A completed write to the core
     - 4 ``apb_clk`` cycles
   * - A completed write to the slices' input registers
     - 4 ``apb_clk`` cycles and 3 ``clk`` cycles
   * - A filter run's results and events to the read-only registers
     - 7 ``apb_clk`` cycles after ``sp_valid``
   * - An event without a setpoint (a discarded late delivery)
     - 7 ``apb_clk`` cycles after that delivery's beat 0 reaches the
       collector

An event can reach STATUS from the cycle in which the collector sees it,
before its window's setpoint.

Resets
======

Both resets are asynchronous at their ports and are synchronized by two flops
in their own clock domain. Inside, all flops are reset synchronously, so each
clock must run during a reset. The core reset then passes through two further
registers on its way to the top's flops, and through one register of the top
and the slice's own input register on its way to the slice flops, so all core
flops enter and leave reset in the same cycle. The minimum length of
four cycles allows one cycle for the synchronizer to sample the port and still
gives each flop at least two edges in reset. That is enough because a single
edge clears the pipelines and handshakes behind a reset. Each valid bit,
counter and toggle has a reset. An APB reset restarts each crossing's
handshake from its reset state on both sides. A core reset alone leaves the
handshake toggles as they are, so a transfer in flight completes after the
reset, and the APB side never takes a step that the core side did not make.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` (core)
     - ``apb_rst_n`` (APB)
   * - Minimum low time
     - 4 ``clk`` cycles
     - 4 ``apb_clk`` cycles
   * - In effect
     - from the 5th ``clk`` edge after the port falls to the 4th edge after
       it rises, counting from the first edge that samples the new level
     - from the 3rd ``apb_clk`` edge after the port falls to the 2nd edge
       after it rises, counted in the same way
   * - Cleared
     - slices (framing, line buffers' roles, pipelines, archive valid),
       collector, filter states and history, ``sp_z``, and the core's line
       count, setpoint, peak, totals and copy of the configuration
     - all registers to their reset values, sticky status, the totals' frozen
       high words, the pending load
   * - Kept
     - the APB registers and the sticky status, which still shows earlier
       events
     - all core state except the core's copy of ENABLE, which is cleared
       from the 3rd ``clk`` edge (the 5th at the latest) after the second
       ``apb_clk`` edge that samples ``apb_rst_n`` low, before the APB reset
       takes effect, because the core side of both crossings is held in
       reset with the APB domain
   * - Ports while in reset
     - pixels ignored, ``fuse_valid`` 0, ``arc_out_valid`` 0 (words in
       flight are lost), ``sp_valid`` 0, no beats
     - ``apb_pready`` 0, ``apb_prdata`` 0, ``apb_pslverr`` 0, so no transfer
       completes
   * - First cycle after
     - at the 5th edge after the rise the slices sample the pixel ports
       normally and wait for a ``pix_last``, which may come at that edge, and
       an archive word sampled at that edge passes normally
     - ``apb_pready`` is 1 from the 3rd edge after the rise, and a transfer
       whose setup phase ends at that edge or later completes normally

A core reset alone cancels a load that the core has not captured, also one
written while the core is in reset. After the reset the core takes the
register values from each configuration transfer again, but applies no load
until a transfer has brought it the current state of the load command, and
PENDING then reads 0. A LOAD_CMD that completes less than 3 ``clk`` cycles
before the core reset ends, or within the configuration refresh bound after
it, may therefore be applied or cancelled, and the order is free.
The core is disabled until that transfer arrives, so a line that starts before
it is ignored. Until the core's first snapshot arrives, the read-only registers
still show the values from before the reset.

An APB reset alone never causes a load. The core's copy of ENABLE is cleared
as given in the table, with the same effect as a refresh that brings
ENABLE = 0. A CTRL write that completes at the 1st or 2nd ``apb_clk`` edge
that samples ``apb_rst_n`` low may or may not reach the core before the
core's copy of ENABLE is cleared, and the order is free. Core events in the
cycles until the core side of the status crossing leaves reset are not
reported. The read-only registers read 0 until the next snapshot arrives.

With both resets, each must meet its own minimum and they may end in either
order. Afterwards all registers and core state are at their reset values,
the core is disabled, and nothing happens at the ports until software sets
ENABLE.

A reset that lands in any cycle of a configuration or status transfer leaves
neither handshake stuck and applies no part of a bundle. The next complete
transfer after both domains are out of reset carries the current values.

A transfer that completes, or a pixel that is sampled, before a reset takes
effect is handled normally, and its effect is then cleared by the reset.

Requests that meet
==================

The table lists each place where two requests can reach the same register,
state or resource in the same cycle, or within one refresh of each other, with
the outcome and the bench run that checks it. Runs are named by their
plusargs on the top's testbench (``test=NAME``). The slice testbench
``zfe_slice_tb`` drives one slice at its own ports.

A write reaches the core and the slices within the bounds given under
Configuration and status refresh, which are 44 and 47 ``clk`` cycles at the
nominal clocks. We call them the core bound and the slice bound below. A
filter run takes its configuration in the cycle in which its window is
classified, which is cycle 19 of the Latency table in the design
specification, counted from the last ``pix_last`` in the input registers.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Requests
     - Outcome
     - Checked by
   * - A change of CTRL.ENABLE in the middle of a line
     - The slices take the new value at the next line boundary, so the line
       in progress ends as it started. The top's collector takes it at once.
       A disable therefore discards the beats of the line in progress and
       empties the history, and after an enable the line in progress still
       gives nothing and the next two lines fill.
     - ``test=enable``: the load_enable case clears ENABLE during line 8 and
       sets it during line 10
   * - A write of CTRL or THRESHOLD and a slice's line boundary
     - A write completed more than the slice bound before the boundary
       applies from the next line, and one completed after the boundary
       applies from the line after. In between the order is free. With aligned
       lines all slices apply the same value to the same line, so a change of
       ENABLE never leaves a window partly delivered. With lines misaligned
       across slices, the slices may apply different values to that one line,
       and a mismatch then shows as described under Line errors.
     - ``test=enable``: ENABLE set at 28 offsets around a boundary, with no
       time-out, discard or mismatch. THRESHOLD travels in the same registers
       and is not swept on its own, and misaligned lines are not checked.
   * - A write of CTRL.ENABLE = 0 and a window that is being collected
     - When the 0 reaches the core before the window's first beat, the
       window is discarded and no setpoint is issued. When it arrives after
       the window has closed, the run goes on and issues its setpoint, and the
       history is emptied as for any disable. In between either happens, and
       no time-out, discarded delivery or mismatch is reported.
     - ``test=enable``: ENABLE cleared at 28 offsets around the end of a line
   * - A write of PLANE_STEP, KZ, KV, MIN_CONTRAST or CTRL.SURFACE and a
       filter run
     - A run uses one set of values, taken in cycle 19. A write completed
       more than the core bound before that applies to this run, and one
       completed after it applies from the next run. In between the order is
       free.
     - ``test=filter``: KZ writes started at 12 offsets from 70 cycles
       before to 40 cycles after a line's last pixel. The other values are
       taken in the same cycle and are not swept on their own.
   * - An APB write and the start of a configuration transfer in the same
       ``apb_clk`` cycle
     - The transfer carries the values from before the write, and the next
       transfer carries the new ones. The refresh bound allows for this.
     - ``test=enable`` (the enable sweep above), ``test=resets``
   * - A read of TOTALp_LO or TOTALp_HI and a status refresh
     - Reading TOTALp_LO returns the current low word and freezes the high
       bit of the same total, which TOTALp_HI returns until TOTALp_LO is read
       again. Reading LO then HI therefore always gives one line's 33-bit
       total. For example, with totals of 0x0_FFFF_FFF0 and then
       0x1_0000_0010, a refresh between the two reads still returns
       0x0_FFFF_FFF0. Note that even with eight slices a plane total stays
       below 2^32, so TOTALp_HI reads 0 in practice.
     - ``test=apb``: back-to-back LO and HI reads while three lines end
   * - A read of any other read-only register and a status refresh
     - The read returns the value before or after the refresh, and the order
       is free. Different registers may come from different snapshots.
       Software that needs a consistent set reads LINE_COUNT before and after
       and repeats when it changed. Between two reads of LINE_COUNT that both
       return N, every read-only register returns what run N, or a load after
       it, left.
     - ``test=apb``: LINE_COUNT read between the total reads above, which
       must give a count that a run left and never go back;
       ``test=status_set`` (in the bench run ``+test=apb,status_set``):
       TOTAL0_LO, PEAK and Z0 read between two reads of LINE_COUNT at
       offsets swept across the end of each run
   * - A write of 1 to a STATUS bit and a new event of that bit in the same
       ``apb_clk`` cycle
     - The event wins and the bit stays set.
     - ``test=apb``: STATUS cleared and read back to back while 24 short
       lines end, so that a read sees an event only when it came in the
       cycle of a clear
   * - A new setpoint and its read on ``sp_z``
     - ``sp_z`` changes only in the ``sp_valid`` cycle and then holds for the
       rest of the line, so a sample in blanking always sees a whole value.
     - every run, in every cycle
   * - A new setpoint and a read of SETPOINT
     - SETPOINT follows ``sp_z`` within the status refresh bound. A read in
       between returns the previous setpoint.
     - ``test=lines``, ``test=resets`` and the register read-back of the
       generated cases, 200 ns after the setpoint
   * - A LOAD_CMD and a filter run
     - A load captured between the run's state read and its write-back is
       applied in the cycle after the write-back and wins for the fields it
       loads. The setpoint of that run is the run's own result, and the next
       run starts from the loaded state. A load captured at any other time is
       applied at once.
     - ``test=enable``: 80 loads across the run of a short line, and 8 on
       updating runs with residuals near 2^31
   * - A LOAD_CMD and the start of a configuration transfer in the same
       ``apb_clk`` cycle
     - The command goes with the next transfer, and PENDING clears when the
       acknowledge of that transfer is back on the APB side.
     - ``test=enable``, ``test=resets``
   * - A write of LOAD_CMD, LOAD_Z or LOAD_V while PENDING is 1
     - Refused with ``apb_pslverr`` = 1. The pending load keeps the values
       written before it.
     - ``test=apb``
   * - A LOAD_CMD and a core reset
     - A load not captured before the core reset ends is cancelled. Near the
       end of the reset the order is free, as given under Resets.
     - ``test=apb`` (a load written during the reset), ``test=resets`` (a
       reset at each of 55 offsets across a load and a CTRL write)
   * - An APB reset and the load command
     - The APB reset never causes a load.
     - ``test=resets``: Z0 and V0 after 48 APB resets
   * - A core reset in any cycle of a configuration transfer
     - No part of the bundle is applied, neither handshake stays stuck, and
       the next complete transfer carries the current values. The transfer
       in flight waits for the core and completes after the reset, so PENDING
       of a command in it stays 1 until then. Every later transfer takes 3
       ``apb_clk`` cycles.
     - ``test=resets``: a core reset at each of 55 offsets across a CTRL
       write and its crossing; ``test=reset_pending`` (in the bench run
       ``+test=archive,reset_hold,reset_pending,reset_copy``): 72 core resets
       of 4 ``clk`` cycles stepped by one cycle, each followed by a LOAD_CMD
       with PENDING read at edges 1, 3 and 7 and a LOAD_Z write at edge 3
   * - An APB reset in any cycle of a status transfer
     - As above, and the read-only registers read 0 until the next snapshot.
     - ``test=resets``: an APB reset at each of 48 offsets after a setpoint
   * - A core reset during a status transfer, or an APB reset during a
       configuration transfer
     - As above. Both crossings refresh without pause, so the resets of the
       two sweeps above also land in the other crossing, at phases that are
       not swept one by one. Until the core's first snapshot after a core
       reset arrives, the read-only registers keep their values from before
       the reset.
     - ``test=resets``; ``test=reset_hold`` (in the bench run
       ``+test=archive,reset_hold,reset_pending,reset_copy``): Z0 read back
       to back through 90 core resets whose start moves by one ``clk`` cycle
       each time; ``test=reset_copy`` (same run): 72 core resets of 4 ``clk``
       cycles stepped by one cycle over two status transfers, with Z0 read
       back to back, which must keep the loaded value until a snapshot taken
       after the reset can have crossed (the 4th ``apb_clk`` edge after the
       core leaves reset)
   * - A core reset and an APB reset that overlap
     - Each must meet its own minimum, and they may end in either order. See
       Resets.
     - ``test=resets``, from random traffic and random offsets
   * - The configuration copy that brings ENABLE = 1 to a core whose copy
       is 0, and a setpoint issued in the same ``clk`` cycle
     - The rise wins: that setpoint is not counted, LINE_COUNT reads 0
       from the next cycle, and the next setpoint counts 1. A setpoint
       issued in any later cycle is counted, also one whose window closed
       before the rise.
     - ``test=line_count``: ENABLE cleared during a line and set again at
       offsets swept across the setpoint of a window that closed before the
       clear, so that the rise lands before, in and after the setpoint's
       cycle
   * - A write of CTRL.ENABLE = 0 and a write of ENABLE = 1 less than a
       configuration refresh apart (an ENABLE pulse shorter than a refresh)
     - When a configuration copy takes the 0, the core disables as for any
       clear, and the copy that brings the 1 is a rise that restarts the
       count. When no copy takes it, the core neither disables nor restarts
       the count. A 0 that stands in CTRL for 4 ``apb_clk`` cycles or more,
       the bound for a write to reach the core, is always taken.
     - ``test=line_count``: pulses of ENABLE = 0 from 2 to 8 ``apb_clk``
       cycles long at several phases, each checked against the copies that
       the core took
   * - A core reset in the middle of an imaging run, and LINE_COUNT and PEAK
     - The core clears both with the rest of its state. The first copy with
       ENABLE = 1 after the reset is a rise, so the count starts from 0
       there. Until the core's first snapshot after the reset arrives, both
       registers still show their values from before the reset, as every
       read-only register does, and that snapshot can arrive in the first
       ``apb_clk`` cycles after the reset.
     - ``test=line_count``; ``test=resets``, from random traffic and random
       offsets, with both registers checked after each reset
   * - An APB reset in the middle of an imaging run, and LINE_COUNT and PEAK
     - The core keeps its count and peak. The reset clears the core's copy
       of ENABLE as a refresh with ENABLE = 0 would, so the next write of
       ENABLE = 1 is a rise and restarts the count. Both registers read 0
       until the next snapshot arrives, and then the kept values.
     - ``test=line_count``; ``test=resets``, as above
   * - A read of LINE_COUNT or PEAK in the first ``apb_clk`` cycle after a
       reset in which a transfer can complete
     - After an APB reset, or after both resets, the read returns 0. After a
       core reset alone it returns the value from before the reset, or 0 when
       the first snapshot after the reset has already arrived, and the order
       is free. Once the first snapshot after the reset has arrived, both
       read 0 until a setpoint is issued.
     - ``test=line_count``: a read whose setup phase ends at the 3rd edge
       after the rise of each reset, with counts and peaks that are not 0
       before it
   * - A fill line, or a window dropped by a time-out, a discarded
       delivery, a line error or a mismatch, and PEAK
     - PEAK keeps the ``d`` of the last measured window. A measured window
       in which no peak was found sets it to 0.
     - ``test=peak_hold``: each kind of dropped window and the fill lines
       after an enable, each between two measured windows with different
       peaks, and a window with no peak
   * - A core reset and a line in progress
     - The pixels before the reset ends are lost, the partial line gives
       neither fused pixels nor totals, and the slice waits for the next
       ``pix_last``. The two lines after it are fill lines.
     - ``test=lines``: resets that end at columns 1, 700 and 1,500
   * - The end of a core reset and a pixel with ``pix_last`` or an archive
       word at the first edge after it
     - Both are taken normally, as given under Resets.
     - ``test=resets``
   * - A core reset and archive words in flight
     - The words in flight are lost without being shown, and
       ``arc_out_data`` keeps the last word shown valid. At a slice's own
       ports the same holds for its ``arc_out_data``.
     - ``test=archive``, ``test=resets``, ``zfe_slice_tb``
   * - The last beat of a window and its time-out in the same cycle
     - The window closes complete, so the last slice's beat 0 may lag the
       first by 123 cycles.
     - ``test=lines``: one slice 123 cycles late
   * - The time-out and a slice in the middle of its beats
     - The window is dropped with BEAT_TIMEOUT and the rest of that delivery
       is discarded.
     - ``test=lines``: one slice 124 cycles late
   * - A second delivery of a slice and the closing cycle of its window
     - The window is dropped with BEAT_DISCARDED, as given under Line errors.
     - ``test=lines``
   * - Shift (all scan enable groups at 1) and the line-buffer SRAMs
     - No SRAM is selected or written, whatever the slice logic requests.
     - ``test=scan``: the SRAM models count every cycle with ``ce_in`` or
       ``we_in`` at 1 during a shift of 2,088 cycles with a line presented

Line errors
===========

A line error never stops the engine. The slice still emits the fused pixels
of the columns it received, and its next two enabled lines are fill lines.
The top drops a faulty window, which means that it runs the filter as a
prediction only and still issues a setpoint.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Slice
     - Top
   * - Short line, ``pix_last`` at column L < 2,047
     - emits columns 0 to L with L as the right edge, error = 1
     - drops the window, LINE_ERROR
   * - Long line, more than 2,048 pixels before ``pix_last``
     - discards the columns beyond 2,047, emits 2,047 as the right edge,
       error = 1 at ``pix_last``
     - drops the window, LINE_ERROR
   * - Blanking under 8 cycles
     - discards each valid pixel in the 8 cycles after ``pix_last``, one
       with ``pix_last`` included, and flags the next line, error = 1
     - drops that line's window, LINE_ERROR
   * - ``pix_valid`` gap inside a line
     - no error, outputs and beats come later by the gap
     - waits up to ``WAIT`` from the first delivery, the setpoint comes later
   * - A slice has not started its delivery when the window times out (a
       long gap, a misaligned or missing line)
     - no error
     - drops the window, BEAT_TIMEOUT, marks the slice as owed for the next
       ``WAIT`` cycles
   * - A slice is in the middle of its delivery when the window times out
     - no error
     - drops the window, BEAT_TIMEOUT, discards the rest of that delivery
   * - An owed slice starts a delivery within ``WAIT`` cycles after the time-out
     -
     - discards it, BEAT_DISCARDED, opens no window, and the slice is no
       longer owed
   * - A slice starts a second delivery while the window is open, its closing
       cycle included
     -
     - drops the window, BEAT_DISCARDED
   * - Slices that disagree on ``measured``
     -
     - drops the window, SLICE_MISMATCH
   * - All slices report a fill line
     -
     - predicts only, no status

Pixels that a slice discards after a reset, before its first ``pix_last``,
are not an error.

Status bits
===========

STATUS bits are set by events in the core and stay set until software writes
1 to them. PEAK_CLAMPED, NO_PEAK and LOW_CONTRAST are evaluated only for
measured windows that were not dropped, so fill lines set none of them, and
they are evaluated independently. LINE_ERROR and SLICE_MISMATCH are set only
for a window that closes complete without a second delivery, and
SLICE_MISMATCH only when no slice flagged an error.

.. list-table::
   :header-rows: 1
   :widths: 6 20 48 26

   * - Bit
     - Name
     - Set when
     - Filter
   * - 0
     - BEAT_TIMEOUT
     - a window timed out before all slices had delivered
     - predicts
   * - 1
     - BEAT_DISCARDED
     - an owed slice's late delivery was discarded, or a slice started a
       second delivery in one window
     - predicts on a second delivery
   * - 2
     - LINE_ERROR
     - a slice flagged its line as in error
     - predicts
   * - 3
     - SLICE_MISMATCH
     - the slices disagreed on ``measured``
     - predicts
   * - 4
     - PEAK_CLAMPED
     - ``d`` was clamped to one plane step
     - updates with the clamped ``d``
   * - 5
     - NO_PEAK
     - no peak was found
     - predicts
   * - 6
     - LOW_CONTRAST
     - ``C0 + C1 + C2`` was below ``MIN_CONTRAST``
     - predicts

Scan ports in functional mode
=============================

With ``test_mode`` = 0 all flops run on ``clk`` or ``apb_clk`` and the scan
enables are 0 whatever ``scan_en`` does. ``scan_in`` is ignored and
``scan_out`` shows the last flop of each chain, which has no meaning outside
test. The test procedure is given in the integration notes.
