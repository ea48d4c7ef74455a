==================================
Singaraja-ZFE design specification
==================================

Singaraja-ZFE is the focus-tracking and z-stack fusion engine of the
sequencing imager. A tilted line sensor images the flow cell through three row
groups, one per focal plane, and its receiver hands us the three planes aligned
and corrected to 16 bits. For each column we emit the pixel of the sharpest
plane together with that plane's index, and for each line we give the stage
controller a new 32-bit z setpoint, so the focus follows the flow-cell surface
while the line is still being imaged.

The design is built in ASAP7 for a 1.1 GHz core clock. It consists of eight
identical hardened slices (``zfe_slice``), each owning 2,048 columns, and a top
(``zfe_top``) that holds the shared logic. The behaviour seen at the ports and
registers is defined in the interface specification. This document describes
how the design produces it, and derives the sizes, budgets and margins that the
implementation must meet.

Line timing
===========

The sensor delivers one line every 2,200 clocks, of which 2,048 are active, at
a line rate of 500 kHz. That sets the core clock at 1.1 GHz (909 ps) and leaves
152 cycles of blanking per line. Each slice takes one pixel of each plane per
cycle, so a slice never stalls and has no back-pressure. The stage controller
latches the setpoint during blanking, which sets the latency target counted
under Latency.

Slice
=====

Input register
--------------

The three plane pixels, ``pix_valid`` and ``pix_last`` are registered at the
slice boundary. A column counter advances on each valid pixel and returns to 0
after the pixel with ``pix_last``. Configuration (``cfg_enable``,
``cfg_threshold``) is sampled in the cycle in which the input register holds a
valid ``pix_last``, so a value applies from the next line on. After reset the
slice ignores pixels until it has seen one ``pix_last``, because it has no
other way to know where a line starts.

Line buffers
------------

Each plane keeps its two previous lines in two ``fakeram_256x128`` single-port
SRAMs, one line each. A 128-bit word holds eight pixels, with column ``8w+i``
in bits ``[16i+15:16i]`` of word ``w``. The two SRAMs of a plane swap roles at
every line end. One holds line n-1, the other holds line n-2 and receives
line n as it arrives.

Each SRAM sees at most one read and one write per eight columns, in different
cycles, and all SRAM pins are driven straight from flops. At the line end we
read word 0 of both SRAMs of each plane. At the last column of a word
(``c mod 8 = 7``) we read word ``(c >> 3) + 1`` of both, just in time for its
first column. In the next cycle the packed word ``c >> 3`` of the current line
is written into the SRAM that holds line n-2, in the place of the word that
was read eight columns earlier. The last, possibly partial, word is written at
the line end. Each read word is captured into a clock-gated 128-bit register
at the SRAM output pins, so the 218 ps access ends at a flop, and the column is
unpacked from there two cycles after it entered the input register.

While ``scan_en`` is high, the SRAM ``ce_in`` and ``we_in`` are held low in
the ``zfe_line_ram`` wrapper, so shift never writes a memory.

Window and focus measure
------------------------

The captured words are unpacked one pixel per column into a 3x3 window per
plane with rows n-2 and n-1 from the SRAMs and row n from the input register.
The centre row is n-1, so the fused pixels emitted while line n arrives
belong to row n-1. The focus measure of the centre pixel is the modified
Laplacian defined in the interface specification. It is 19 bits wide and is
computed in four pipeline stages with one adder each, forming the second
differences, their absolute values in pairs, the sum, and the threshold test
last. Three stages were not enough, because an 18-bit three-operand subtract
alone took 773 ps.

Selector and accumulators
-------------------------

The selector picks the plane with the largest focus measure, with ties to the
lowest index. Its three 19-bit compares sit alone in one stage, and the next
stage chooses the winner and loads that plane's centre pixel and index into
the fused-output register. In parallel, three 30-bit accumulators sum each
plane's focus measure over the line.

Contrast beats
--------------

At the end of each enabled line the three totals (90 bits) leave the slice on
the 16-bit ``con_data`` port in six consecutive beats. We chose six narrow
beats over one wide word so that each slice needs only 17 horizontal wires in
the top's north band (see Floorplan).

Archive stage
-------------

The frame writer's 256-bit archive bus passes through one register in each
slice. The data register is clock-gated by ``arc_in_valid`` through
``zfe_clock_gate``, and the gate is also closed while the slice is in reset,
so a word that a reset discards never reaches the data register and the
output keeps the last word that was shown valid. The valid register is reset
and never gated, because a gated valid register that has loaded 1 would never
load 0 again.

Top
===

Equal-depth pipelines
---------------------

The contrast beats, the configuration broadcast and the core reset cross up
to 1 mm of the top, from the east end to slice 0. Each slice gets the same
number of pipeline registers on each of them, so that all slices leave reset
in the same cycle, apply configuration from the same cycle, and deliver beats
with the same delay. Each slice has its own copy of the last register on each
path, so that no single register drives a millimetre of wire and placement can
put each copy between the east end and its slice. The wire that remains is
repeated in the bands. For slice 0 it is up to about 950 um, which a repeated
wire covers in about 45 ps per 100 um at SS, so it fits the slice's port
budget (see Timing budgets) without an extra stage.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
   * - ``con_valid``, ``con_data`` of each slice to the collector
     - 2, per slice
   * - ``cfg_enable``, ``cfg_threshold`` to each slice
     - 2, the last per slice
   * - core reset to the top's own logic
     - 2 after the two-flop synchronizer
   * - core reset to each slice
     - 1 per slice after the synchronizer, then the slice's input register

The reset towards the slices leaves the top one register earlier than the
top's own, because the slice registers ``rst`` at its boundary like every
other input. Its reset fan-out of about 3,100 flops then starts at a flop
inside the slice instead of at the port. The top's copies of a broadcast
carry equal data, so they are marked to be kept in synthesis, which would
otherwise merge them into one register.

Collector and reduction
-----------------------

The collector adds each slice's beats into three plane sums as they arrive,
and closes the window once all slices have delivered or a bounded wait has
run out. A slice whose beats arrive late, or a gap in one slice's
``pix_valid``, therefore only delays the line instead of splitting it. The
rules for late, missing and duplicate deliveries are given with the status
bits in the interface specification.

Beat 2p of a slice adds to bits 15:0 of plane p and beat 2p+1 to bits 29:16,
without its flag bits 15:14. The sums are kept as a sum and a carry word, so
the loop is one carry-save tree of ten operands (the eight slices' beats and
the two words) with no carry chain in it. The flags of beat 1 are kept as they
arrive, as all measured, any measured and any error. The first beat of the
next window starts the sums from zero, so a closed window's sums stay until
then. In the cycle after a complete close the reduction adds each sum and
carry word into the 33-bit plane totals C0, C1 and C2. Holding the beats of
every slice until the close took 768 flops more, all of them on shift phase 0
(see Phase assignment).

Peak and divider
----------------

The peak offset is found by parabolic interpolation through the three plane
totals. In its first cycle the peak unit classifies the window as no peak,
clamped, exactly one plane step, or to be divided. A restoring divider then
produces the 16 fraction bits one per cycle. Its widest step is a 36-bit
subtract, which is alone in its stage. Each window passes the same 18-cycle
delay whatever its case, so windows leave in order and the latency is the
same for every line.

Filter and setpoint history
---------------------------

Each of the two flow-cell surfaces has its own position and velocity state.
The totals that end line n belong to row n-1, which was imaged under the
setpoint issued after line n-2. We therefore keep the last three issued
setpoints with their surface tags, and allow an update only when all three
rows of the window were imaged under the active surface's own setpoints. The
setpoint issued after line n applies to line n+1, so it is the forward
prediction ``z + 2v``. The exact arithmetic, the predict-only cases and the
load rules are defined in the interface specification.

Registers and clock crossings
-----------------------------

The APB3 register file runs on ``apb_clk`` at the east end. Configuration
crosses to ``clk`` by a two-phase request and acknowledge handshake whose data
bundle is held stable during the transfer. The transfer repeats without pause,
so the core always converges to the current register values and needs no
per-register write event. Status crosses back the same way, started by the
core side. Each synchronizer's first stage sees only one signal from the
other domain, and the bundles are qualified by the synchronized toggle. A
reset of the sending side never clocks a held bundle, so a bundle is still
whenever the other side can take it. The core side's toggle of each handshake
(the configuration acknowledge and the status request) and the held status
events are cleared by the APB reset only. A core reset alone therefore changes
nothing that the APB side may still be acting on, and a transfer in flight
completes after it.

A run's results change in different cycles: the plane totals in cycle 19 of
the Latency table, PEAK at the filter's state read, ``z`` and ``v`` at their
write-backs, and LINE_COUNT and the setpoint at the issue in cycle 52. The
core therefore takes no status snapshot while a run is between its state
read and its issue, and the totals that it sends wait in a queue of five
entries until their own run issues. The window token waits five cycles after the totals, so the
queue and the peak unit take them in cycle 24, before a window that closes six
cycles later replaces them. Windows are at least six cycles apart (a delivery
takes six beats; ``make formal`` proves it on the collector), so at most five
runs lie between cycle 24 and the issue. A
snapshot then never mixes two runs (``test=status_set``, in the bench run
``+test=apb,status_set``).

At the rated clocks (``clk`` at 1.1 GHz, ``apb_clk`` at up to 100 MHz) a
configuration transfer takes exactly 3 ``apb_clk`` cycles, except one that
meets a core reset, which waits for the core to leave it. The core captures
the bundle and returns the request as the acknowledge at the 3rd to 5th
``clk`` edge after the request toggles (a crossing of at most 909 ps, two
synchronizer flops and the capture), and the acknowledge is back at the APB
synchronizer within about 5.5 ns. The first ``apb_clk`` edge after the start
of a transfer therefore samples the acknowledge cleanly, the second passes it
out of the synchronizer, and the third starts the next transfer. A write that
completes at the edge that starts a transfer goes with the next one, so it
reaches the core within 4 ``apb_clk`` cycles. For a load, count the edge that
completes the LOAD_CMD write as edge 0. A transfer that starts at edge 0 still
carries the old command, so the command goes with the transfer that starts at
edge 1, 2 or 3, and PENDING clears when the acknowledge of that transfer
starts the next one, at edge 4, 5 or 6. The bench polls PENDING and does not
time this bound.

Two status registers follow the imaging run rather than the reset. LINE_COUNT
counts the setpoints issued since the core last took a configuration copy with
ENABLE = 1 while its own copy was 0, so software reads the setpoints of the
current run without a read at its start. The core detects that rise on the
copy it takes, and the crossing's reset gates it, so an APB reset alone never
restarts the count. A setpoint issued in the cycle of the rise is not counted,
and one issued in any later cycle is. PEAK keeps the ``d`` of the last measured
window, so a fill line or a dropped or timed-out window leaves it, and a
measured window with no peak sets it to 0. A core reset clears both. The
interface specification (Requests that meet) gives the outcome of each event
that can meet these rules, an ENABLE pulse shorter than a refresh, a reset of
either domain in mid-run and a read in the first cycle after each reset among
them, with the bench run that checks each (``test=line_count``,
``test=peak_hold`` and ``test=resets``).

Latency
=======

We count cycles from the cycle in which the line's last pixel is in a slice's
input register (cycle 0) to the cycle in which ``sp_valid`` is 1 and the new
value is in the ``sp_z`` register. With aligned lines all slices' last pixels
are in cycle 0. Otherwise the count starts at the latest slice.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Ends in cycle
   * - Pack and unpack control, last column into the window
     - 3
     - 3
   * - Right edge replicated, window of the last column
     - 1
     - 4
   * - Focus measure, four stages
     - 4
     - 8
   * - Accumulator adds the last column
     - 1
     - 9
   * - Six beats through the ``con_data`` register, last beat
     - 6
     - 15
   * - Beat pipeline to the collector
     - 2
     - 17
   * - Collector closes and classifies the window, 33-bit totals
     - 2
     - 19
   * - Window token waits for the queue of totals
     - 5
     - 24
   * - Parabola terms and contrast sum
     - 3
     - 27
   * - Peak classification and divider
     - 18
     - 45
   * - Step term ``(d * PLANE_STEP) >>> 16``
     - 2
     - 47
   * - Filter (state read, residual, KZ and KV products, write-back, ``z + 2v``)
     - 5
     - 52

The count is 52 cycles for fill, dropped and measured windows alike, against
the specification's 64, which leaves 12 cycles for stages that placement may
still ask for. The bench measures it on each line of the workload run
(``test=workload``) and reports 52 as ``setpoint_latency_cycles`` on the RTL,
which the sign-off bench run (``--only lock,design,bench``) shows as
``bench_setpoint_latency_cycles`` = 52. The stage boundaries were read from the
valid signals of each stage in an RTL simulation of the same run.

A window that times out closes in cycle o + 128 of the interface
specification's Collecting a line, 128 cycles after its first beat 0 reached
the collector, where a complete window closes in the cycle of its last beat
(cycle 17 above). It then passes the same stages, so its setpoint comes
52 - 17 = 35 cycles after the time-out, later than the count above. That case
only occurs on a faulty line and only issues a prediction.

Size
====

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, estimate
     - Cells, synthesis
     - Cells, placed
     - Flops
     - Cell ceiling
   * - ``zfe_slice``
     - 18,000
     - 12,874 and 6 SRAMs
     - 13,512 (run slice_place_6)
     - 3,093
     - 36,000
   * - ``zfe_top`` (own cells)
     - 14,000
     - 21,731 (release run 13)
     - 19,671 (run top_place_14)
     - 4,228
     - 28,000

The slice's flops are mostly the line-buffer pack and capture registers, the
windows, the focus pipelines and the 257 of the archive stage. The top's are
mostly in the two clock crossings, the reduction's queue of totals, the filter
and the two archive registers (257 each), and 168 of them are the per-slice
copies of the configuration and reset stage. Cell counts leave out tap and
end cells, as sign-off counts them.

``NUM_SLICES`` is set to bring the total nearest 160,000 placed cells. With
the placed counts above, eight slices give 8 x 13,512 + 19,671 = 127,767 and
seven give 114,255. ``NUM_SLICES`` is therefore 8, and the planned size is
corrected to about 128,000 placed cells before clock-tree and hold buffers.
Nothing was added or removed to reach a size. The slice came out below its
estimate and the top above it, both within their ceilings.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Use
   * - ``clk``
     - 0.909 ns
     - ``func``
     - core datapath, top and slices
   * - ``apb_clk``
     - 10 ns
     - ``func``
     - register file, asynchronous to ``clk``
   * - ``scan_clk``
     - 1.25 ns
     - ``shift``, ``capture``
     - drives the phase counter only, asynchronous to ``clk``
   * - ``shift_ph0`` to ``shift_ph3``
     - 5 ns
     - ``shift``, ``capture``
     - generated by the phase counter, a quarter period (1.25 ns) apart

Setup uncertainty is 3% of each period (27.3 ps for ``clk``) and hold
uncertainty is 8 ps. Timing is checked at SS (0.63 V, 100 C) with 5% OCV
derate on cells and nets, and hold also at FF.

Core clock tree
---------------

``clk`` enters at the middle of the south edge, between slices 3 and 4, and
the phase counter sits beside it. The core clock mux (``u_clock_east``) stands
at the root: it passes ``clk`` in func and phase 0 in test, and one core trunk
starts at its output. That trunk reaches the eight slice clock muxes and the
top's own taps at every slice's stretch of the bands, and the four phase trunks
run beside it to the muxes of each phase's two slices. All five follow one
binary tree over the eight slice positions, so every root-to-slice path has the
same shape and the trunks match by construction rather than by balancing.

Each slice mux takes ``clk`` from the core trunk at its second split, beside
the branch buffer that feeds the top's taps of the two stretches there. A slice
mux selects that input in func only, when the core trunk carries ``clk``, so
each slice still sees ``clk`` in func and its own phase in test. A path between
a slice and the top's registers beside it then shares the trunk from the port
to that split, and CRPR gives back the derate on the shared part. Until run
top_route_6 the slices had a ``clk`` trunk of their own beside the core trunk,
and such a path shared only the port. The west mux hangs off the first second
split of the core trunk in the same way. The APB mux takes phase 0 from the end
of the core trunk's east run, which stands beside it: in test that run carries
phase 0, and the APB's registers and the east region's then share the trunk
down to its last buffer. In func the APB mux selects ``apb_clk``.

The flow times every clock at once, with ``test_mode`` free, so ``clk`` and
phase 0 both travel on the core trunk there. Each mux input that takes the
trunk therefore stops the clock that its mux never passes from it (phase 0 at
the slice and west muxes' ``clk`` inputs, ``clk`` at the APB mux's phase input,
``flow/clock_network.tcl``). Sign-off's modes hold ``test_mode``, which selects
one input of every mux, and need no such stop.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Slice pitch, and so the distance between leaves
     - 127.872 um
   * - Root to first split (between slices 1 and 2, and 5 and 6)
     - 255.7 um, four segments
   * - First to second split (between each pair of slices)
     - 127.9 um, two segments
   * - Second split to a slice mux
     - 63.9 um, driven by the split's buffer
   * - Stages from the root buffer to a mux, each ``BUFx12f`` driving 63.9 um
     - 7
   * - Delay per stage, SS / FF (placement parasitics, M5 wire)
     - about 40 ps / 24 ps
   * - Latency from the ``clk`` port to a slice clock pin, SS / FF (run
       top_route_10, balance stage, port driven by a ``BUFx2``, through the core mux and
       the core trunk, with the delay that the balance puts ahead of the slice muxes)
     - 520 to 526 ps / 288 to 293 ps
   * - Slice insertion to its registers, SS / FF (run slice_route_10, measured like its
       timing models, with the clock slew that the top delivers)
     - 268.7 ps / 162.8 ps (slice_route_8: 269.9 ps / 164.5 ps)
   * - Mean latency from ``clk`` to the registers of each slice, SS / FF (run top_route_18,
       extracted, after the clock trim, flat skew script)
     - 731.7 to 745.2 ps / 441.0 to 449.9 ps (top_route_12: 712 to 721 ps / 429 to 437 ps)
   * - Mean latency to the top's core-clock registers and to the west region's, SS / FF
       (same run)
     - 743.1 ps and 739.5 ps / 473.2 ps and 451.0 ps

A stage is a buffer driving a half pitch of wire, which keeps the slew at the
next input near 30 ps at SS. The phase trunks use the same tree with the
branches that lead to no slice of their phase left out. Their stages then
drive less wire and run about 10 ps faster in all, and the balance adds one
buffer at the muxes of the faster phases.

The top's registers must see the clock when the slices' registers do. The core trunk reaches a
feed buffer and a tap below each slice, and a riser that climbs the channel beside the slice, a
buffer every half pitch, to a tap in the north band. The east region, with 654 direct loads and
most of the clock gates, has a run of its own from the root. A clock gate whose registers lie in
more than one of these regions gets a copy in each further region, and every gate takes the clock
from a buffer of its own beside it, driven from its region's tap input. The tree builder works
only below the taps and the clock gates, so each local tree is small and stays inside its region.
It still leaves a buffer now and then far from the registers it drives: on run top_route_16 one
buffer of the tap beside slice 4 stood 65 um from its nine beat delay registers, whose clock slew
then read 62 to 65 ps at TT (limit 60 ps). Every register or clock gate more than 45 um from its
tree buffer therefore goes behind a buffer of its own, one for each group of such sinks
(``flow/leaf_split.tcl``), before the balance. The slice's tree step does the same within 40 um,
where one leaf had driven archive registers 113 um away (run slice_route_9).

The balance (``flow/top_balance.tcl``) then works on placement parasitics with the clock ports
driven as the constraints drive them:

- every tap and gate feed is brought up to the latest of their registers' means, then the leaves
  that drive registers alone and the clock gates up to the latest of theirs. With the median as
  target (run top_route_3) the later half stayed late and the top's registers spread over 160 ps
  at SS; with the latest they spread over 54 ps (run top_route_4);
- a shared delay behind the west and APB muxes, delay at the core trunk's branch buffers and at
  the head of its east run (in func) or behind the core mux's phase input (in test), and delay at
  the slice mux inputs where the top is later, bring each domain to the slices' registers. The
  core domain takes no delay behind its mux, since that would move the slices with it. The slices' insertion is measured like their timing
  models, one corner a session, no driving cell and the top's clock slew on the clock port
  (``VIEW=latency`` of ``flow/views.tcl``): 269.9 ps at SS and 164.5 ps at FF (run slice_route_8;
  254.6 ps and 160.2 ps with an ideal edge, which runs up to top_route_12 used). The slice's own
  report gives 313.4 ps at SS because it counts its port driver, and a top balanced to it came
  59 ps late;
- a domain's gap is split between the corners: delay d at SS adds about 0.6 d at FF, and
  d = (gap SS + gap FF) / 1.6 leaves both corners equally far off in opposite directions, since
  the top's paths carry more wire than the slices' and shrink less at FF;
- the placement estimate errs differently on the two sides: from it to the extracted top of run
  top_route_4 the slices' clock pins came 73 ps sooner at SS (42 ps at FF), where the trunk read
  about 8 fF a segment against 13 fF estimated, while the east region's registers came 33 ps
  (10 ps) sooner, the west region's 118 ps (69 ps), and in test the APB registers 66 ps sooner
  at FF against 5 ps for the east region's. Each domain is therefore balanced before or after the
  slices' estimate by that difference (at SS / FF: the core domain 40 / 32 ps before in test, west
  45 / 27 ps after). In func the core trunk now carries the slices' clock too, so its error moves
  both sides nearly alike. With one trunk the offsets were measured again on run top_route_7
  (at SS / FF): in func the core's registers came 3 / 9 ps later than estimated against the
  slices' and the west region's 33 / 7 ps sooner; in test the core's 41 / 45 ps later, the west
  region's 55 / 23 ps sooner and the APB's 17 / 31 ps later. Run top_route_8 and later balance by
  these;
- where every branch leaving a trunk or tree buffer starts with delay buffers, the shortest
  chain's count moves up ahead of that buffer (run top_route_7: 138 buffers fewer, among them six
  on each of the 17 branches behind the east run's last buffer). Delay below a branch point is not
  shared by the paths between the branches, and the derate counts it against them;
- ``cfg_enable``'s register takes its clock at the input of the east region's tap, about 100 ps
  at SS ahead of the region's registers (useful skew). It drives the enables of the collector's
  clock gates along the north band, 400 to 700 um away, and each gate takes its clock some 200 ps
  before the registers it gates; on run top_route_6 the gate of slice 1 missed setup by 45.8 ps.
  That run gave the register 70 ps of hold at FF on its loads and 450 ps of setup at its input;
- the scan enable registers, which sit at the root, are clocked as late as the registers of
  their phase.

Every cell that drives a clock is set dont_touch for timing repair (``flow/clock_network.tcl``):
on run top_route_3 setup repair had swapped 18 trunk and delay buffers and the east mux to SLVT
after the balance and moved whole branches by up to 90 ps. The hold is lifted around
repair_design and global_connect, which can't work on held cells.

On SS, with the 5% derate each way that sign-off applies, the part of two clock paths that is
not shared costs 10% of its length. Two slices share the trunk down to their common split, so
neighbours lose about 5% of two stages (4 ps) and slices at the far ends about 5% of 2 x 655 ps
less the shared root (60 ps), which binds nothing because only neighbouring slices exchange data.
A slice and the top's registers beside it now share the core trunk down to their second split
(some 380 ps at SS, about half of the latency to the registers), so such a path loses the derate only on the
slice's mux and insertion on one side and the branch, tap and local tree on the other, about
30 ps at SS instead of the 70 ps it lost when the two trunks met only at the port (run
top_route_6). In test the APB's registers and the east region's share the trunk down to the east
run's last buffer. What remains is given by hold cells: repair after the tree with the
platform's HB cells, capped at 4% of the instances, and the hold ECO after routing
(``flow/top_hold_eco.tcl``), which works on the extracted parasitics and stops at 7.9% of the cell
area. The flow times func and test at once, so it adds the ports' test budgets to the func ones
(``flow/clock_network.tcl``); without them the ECO could not see the ports' hold in test. The
measured skew through the hierarchy, from the flat skew script, is given in the targets table.
That script reports the SRAM clock pins and ``cfg_enable``'s register apart from the flops (see
below and the balance above).

Routing moves the clock away from the balance's estimate, so the hold ECO first trims the clock on
the extracted parasitics of the routed top (``flow/clock_trim.tcl``), with ``test_mode`` at 0:

- each slice mux gives up delay buffers of the chain ahead of its core input, nearest the mux
  first, while a buffer's own delay fits into the slice's lead over the earliest slice at SS (late
  arrival) and at FF (early arrival), within 3 ps. On runs top_route_10 to top_route_12 the west
  half of the trunk was slower as routed, and slices 0 to 3 led the earliest slice by 19 to 34 ps
  at SS. On run top_route_12 six buffers came out ahead of them, and the eight slices' clock pins
  then lay within 10.4 ps at SS (498.3 to 508.7 ps) and 7.9 ps at FF;
- first, a register whose clock pin reads more than 55 ps of slew at TT on the routed top takes a
  buffer of its own beside the nearest other load of its net, and delay buffers ahead of it keep
  its arrival at SS within 10 ps of the old one, since the buffer takes the branch's wire delay
  off the register's clock and an earlier clock costs its outgoing paths hold and, through their
  hold cells, setup (``cfg_enable``'s register, at the end of a long branch of the north tap's
  input net, is such a register);
- next, each slice's clock mux whose slice clock pin reads more than 55 ps at TT takes the next
  faster threshold flavor of the same footprint, one at a time while the pin still reads more than
  55 ps and its slew falls. The model lumps the
  slice's clock input into one pin capacitance, and with the mux in its slowest flavor the eight
  pins read above sign-off's limit of 60 ps. The swap comes before the slices are balanced and
  before the hold cells, so that both see the slice's clock as it is signed off;
- a delay buffer of the balance that drives one load, with under 5 ps of input wire at SS, goes
  where the mean clock arrival of the top's core-clock registers behind it comes more than 10 ps
  after the mean of all of them at SS or at FF, the latest tree first, while that mean stays no
  more than 10 ps before the top's at either corner without the buffer, the paths into those
  registers keep 25 ps of setup at SS, none falls below the floor of the next step and the port
  registers keep their skew budget. The balance pads the trees on placement estimates, and a long
  tap wire that routes slower than estimated leaves a whole tree late, further than the moves of
  single registers below can bring in;
- a register of the core clock more than 40 ps at SS before the mean of the top's registers of
  that clock takes delay buffers at its clock pin, at most six, until it lies within that
  margin, while the paths out of it keep 25 ps of setup at SS (``cfg_enable``'s register, early
  by design, is left as it is). One more than 35 ps after that
  mean takes its clock from the input net of the tree buffer that drives it, while its arrival
  falls, the paths into it keep 25 ps of setup and the port registers keep their skew budget; but
  only where that input net's driver stands within 20 um of the register, and at most 8 registers
  a net, since that net's wire and driver were sized for a few buffers and more loads take its
  clock pins over the slew limit;
- every slice then takes the same delay buffers ahead of its mux while the slices' registers
  come before the top's on the mean (in func, and for the slices of shift phase 0 in test);
- a clock gate of the top whose registers capture from a slice and lack hold against the target
  with the margin at a slice's edge (below) gives up delay buffers of the balance on its feed,
  nearest the gate first, while a buffer's delay at FF fits into that lack, the setup into the
  registers keeps 25 ps after its delay at SS, and their paths to output ports keep the hold
  target. Only a buffer whose input wire is under 5 ps at SS qualifies: the ECO times the bypassed
  loads on the old input net's parasitics, and on a test on run top_route_12 a buffer behind 60 ps
  of wire read 80 ps early once bypassed. On run top_route_14 the east archive's data gate (256
  registers that capture from slice 7) gave up one buffer (19.0 ps at SS, 9.2 ps at FF); the next
  on its feed sits behind such a wire.

In test (``test_mode`` at 1) the same rule as for the core input trims the chains ahead of each
slice mux's phase input, within each shift phase that holds slices alone (phases 1 to 3; phase 0
also clocks every register of the top). The balance puts those chains in steps of about 17 ps at
SS and one more step where a phase is matched, and on run top_route_13 it left slice 7 62 ps at
SS after slice 3, its phase partner, at their clock pins: phase 3 spread over 107.7 ps at SS in
the flat skew script. On run top_route_14 five buffers came out (one ahead of slices 5 and 2,
three ahead of slice 7), and the two slices of each phase then lay within 0.3, 1.6 and 8.3 ps at
SS.

Then setup is mended at the clock of one register (``flow/useful_skew.tcl``): a delay cell goes
ahead of the capturing register's clock pin while every path out of that register keeps 25 ps of
setup and each of its data pins keeps 4 ps of hold or room for a hold cell; else the launching
register takes its clock from the input of the buffer that drives it while its inputs keep 25 ps
(run top_route_12: 16 delay cells and one launching register, setup from -19.6 to +10.3 ps before
the hold cells). The flat skew script reports these registers apart, by their offset from the
mean, like ``cfg_enable``'s. The ECO times a new clock cell's input on the old leaf net's
parasitics, which lack the wire to it: on run top_route_11 a trimmed register's data pins read
+4.0 ps of hold there and -6.7 ps in sign-off, so the data pins of registers behind a new clock
cell are mended to 15 ps more than the 4 ps target. The hold cells go in two passes. The first
mends every endpoint to its target, which is what sign-off needs. The second adds 40 ps at a
slice's edge (a path from the top into a slice pin, or from a slice into the top) while the budget lasts,
since the slice's timing views read hold there better than flat timing does (see Slice timing
views below). An endpoint whose setup cannot spare a hold cell takes it instead at the first load
pin after its launching register, where only the paths through that pin take its delay
(``u_reduce.sum``, behind the plane sum's carry chain, is such an endpoint). A hold cell that
legalization puts more than 30 um from the pins that it drives goes out again, and its endpoint
is listed: the channels between slices hold no rows, so cells for pins there land at the
channel's ends, where their long outputs go over the slew limit and crowd the route. For the
same reason a path from slice to slice (the arc, which crosses a channel straight on M6) keeps the
target alone, without the margin. The ECO then routes the whole top again, which moves slack by a
few ps, and fails unless the router's last count of violations is zero. The last stage
(``flow/top_trim_eco.tcl``) moves no wire: it swaps cells on the paths still under 3 ps to another threshold flavor of the same footprint and
pins, one flavor slower on a hold path and one faster on a setup path (the launching register
included), each kept only while 10 ps of setup or 2 ps of hold stay through the cell (run
top_route_12: 23 hold swaps, hold at FF from -1.2 to +2.1 ps in the flow's timing).

Before those swaps the same stage takes in the leaves that routing left late. The balance places
its delay buffers on placement parasitics, and on run release_4 two leaves of the east tap's tree,
each behind a delay buffer of the balance, brought their latest registers 18 and 21 ps (SS) after
the median leaf of that tree, where every other leaf of it lay within 10 ps; they set the flat
skew of ``clk`` at 102.1 ps at SS (limit 100 ps). The tree builder balances the leaves of one tree to a
few ps, so a leaf whose latest register comes more than 8 ps after its tree's median leaf takes
the faster flavor on its buffer, and on the buffer that feeds it where that drives this leaf
alone, kept only while every register behind it keeps 2 ps of hold at its outputs and 10 ps of
setup at its data inputs (or what it had, where that was less). On run top_route_18 (the layout
of release_4 with this step) it swapped 7 cells on four leaves, three of the east tap's tree and
one of the east archive's data gate, which took their latest registers 7 to 10 ps earlier; the
flat skew of ``clk`` fell to 93.4 ps at SS and 87.9 ps at FF, and phase 0 to 93.0 and 87.9 ps.

Then a clock net whose clock pins read more than 55 ps at TT takes the faster flavor on its driver,
kept while the net's slew falls and its registers keep the same floors. A slice on the net keeps
40 ps above them, the margin at its edge, since a faster driver brings its outputs earlier
against the top's registers and no hold cell follows in this stage; the slices' muxes have taken
their faster flavor in the clock trim already.

Slice timing views
------------------

The top's flow and sign-off time each slice by its Liberty model (``flow/views.tcl``), written one
corner a session from the routed slice without a driving cell on any port. Two things set those
models apart from the slice in place, and each has been measured.

- The clock port gets the slew that the top's slice clock muxes deliver, the mean of the eight
  slices on run top_route_12: 116, 75 and 54 ps at SS, TT and FF (``flow/views_zfe_slice.tcl``).
  With an ideal edge the model's arcs and hold constraints came out 3 to 5 ps short at FF. The
  slice's mean register insertion, written in the same session setup, is then 269.9 ps at SS and
  164.5 ps at FF (254.6 ps and 160.2 ps with an ideal edge), and the top's balance aims at it.
- ``write_timing_model`` gives each output one clock-to-output arc, from the latest path (the
  upper end of each pin's capacitance range, the slower edge) and without derates. The top derates
  the arc, but for hold it should start from the earliest path. The TT and FF models, where hold
  binds, carry the earliest arcs: in the model's own session the earliest and latest arrival at
  each output are measured without derates, for each edge and each load of the table, and the arc
  moves by the difference (9.9 ps on the mean at FF, 7.6 to 11.2 ps; 13.8 ps at TT). The SS model
  keeps the latest arcs for setup, and setup at TT and FF has some 170 ps to spare at the top.
- The model's setup and hold constraints at the inputs hold the slice's own clock insertion and
  the data delay from the input to its register, and the top derates neither, where flat timing
  derates both (late data against an early clock for setup, the reverse for hold). Each input's
  constraint, for each edge, moves by what the derates take from that input's slack in the model's
  session, with the arrival at the input (which follows the derated clock of its reference
  register) taken out. On release 1.2's slice this moved the constraints by 18.2 ps on the mean at
  SS (8.8 to 34.5 ps), 13.1 ps at TT and 10.4 ps at FF; the setup constraint of ``pix_plane0[0]``
  (falling) went from -35.8 to -12.8 ps at SS. Timed with these models, the routed top of release
  run 16 read setup under 30 ps on 27 pixel-input endpoints at SS (worst +2.1 ps) against 4 (worst
  +25.1 ps) with release 1.2's models, where flat timing of release run 15 read 28 paths under zero
  (worst -20.1 ps). The top's flow takes the slice's models from release 1.2's build, which
  predates this adjustment; the top's own hand-off models carry it.

A model still lumps the slice's clock net into one pin capacitance (15 fF), which slows the top's
mux driving it in the model against the distributed net in flat timing, and it counts each
output's wire both in the arc and in the pin's capacitance. On the routed top of run top_route_12,
timed once with the models and once flat at FF in func, the slice-to-top endpoints read 21.9 ps
more hold on the mean with the old models (24.4 ps at most) and 16.4 ps with the new ones (19.0 ps
at most); the top-to-slice endpoints 25.2 ps and 18.2 ps (26.2 ps at most). The hold ECO mends the
endpoints at a slice's edge to 20 ps more than its target in a second pass, within its budget.

That budget bound until run top_route_15. On run top_route_12, 2,196 of the 3,006 hold cells sat
on scan-in pins, 740 on data pins and 70 at slice pins: the scan chains, stitched by location
before the tree is built, stepped between local trees and regional copies of a clock gate whose
latencies differ by tens of ps, and a scan-in pin has no logic ahead of it. On run top_route_14,
2,331 hold cells fed scan-in pins of hops between two clock groups and none a hop within one
leaf. With the first pass at some 7.7% of the cell area, the margin at the slices' edges did not
fit within 8%, and flat timing missed hold there.

The top's chains now keep each clock group together (Scan chains). On run top_route_16, with the
slice's beat outputs padded in the slice (Timing budgets), the first pass took 858 cells, the
margin pass 606, and the top's hold cells came to 5.18% of its cell area, 307 of them on scan-in
pins (traced as before). Flat timing then passed hold in every mode and corner (targets table).

SRAM clock offset
-----------------

Inside the slice the SRAM clock pins are tapped ahead of the flops, so the
SRAMs see the clock earlier than the flops that drive their inputs. We size
this offset at FF, where hold is tightest. The SRAM input hold is 50 ps in its
view. Because that view is typical-only we add 10%, and with the 8 ps hold
uncertainty the requirement is 63 ps. The hold slack at an SRAM input is the
offset plus the launching flop's clock-to-Q less 63 ps.

.. list-table::
   :header-rows: 1

   * - Quantity
     - FF
     - SS
   * - SRAM input hold with derate and uncertainty
     - 63 ps
     - 63 ps
   * - Clock-to-Q, ``SDFHx1`` SLVT, 6 fF, fast clock slew
     - 36 ps
     - 66 ps
   * - Clock-to-Q, ``SDFHx1`` RVT, 6 fF, fast clock slew
     - 52 ps
     - 112 ps
   * - Offset needed (fastest flop, SLVT)
     - 27 ps
     -
   * - Planned offset
     - 35 ps
     - about 65 ps

The clock-to-Q figures are read from the kit's Liberty at one SRAM pin plus a
short wire. The planned offset leaves 8 ps for clock-path OCV with the fastest
flop and 24 ps with an RVT flop. A buffer's delay grows by a factor of 1.7 to
2.0 from FF to SS in this kit, so the same tap gives about 65 ps at SS. That
costs the SRAM input paths 65 ps of setup at SS, which they can afford
(address and data come straight from flops), and gives the same amount to the
read path into the capture registers. Sizing the offset at SS instead would
leave about half of it at FF. Hold repair then buffers only the few short nets
that remain, so no hold buffer is needed on each of the 138 signal inputs of
every SRAM. The offset figures at both corners are planned and are replaced by
the clock-tree run's measurement.

Test clocks
-----------

A two-flop twisted-ring counter on ``scan_clk`` divides by four
(``q0 <= ~q1``, ``q1 <= q0``). The phases are taken through buffers and
inverters after the counter as ``shift_ph0 = q0``, ``shift_ph1 = q1``,
``shift_ph2 = ~q0`` and ``shift_ph3 = ~q1``. The counter is cleared
asynchronously while ``test_mode`` is low, which gives a known first edge when
test starts (see the integration notes). A ``zfe_clock_mux`` under each slice's
clock pin, and one for each clock domain at the top, selects ``clk`` (or
``apb_clk``) when ``test_mode`` is 0 and the assigned phase when it is 1.
Four balanced phase trees run from the counter beside the core clock root to
the slice muxes and the west mux; the core mux passes phase 0 onto the core
trunk in test, and the APB mux takes phase 0 from that trunk's east end (see
Core clock tree). Each phase meets the skew target within itself.

Capture uses the same staggered phases as shift, one pulse each, so no clock
is switched while test clocks run.

Phase assignment
----------------

Slice ``k`` runs on phase ``(k + 8 - NUM_SLICES) mod 4`` in test, and all
flops of the top, in both clock domains, run on phase 0. The offset keeps the
top's phase from carrying the most slices when ``NUM_SLICES`` is 6 or 7.
The chain-and-phase description of the routed design gives the flops per
phase edge. These are the counts of release run 13's scan stitch with the
slices' 3,093 flops each, since that layout did not finish.

.. list-table::
   :header-rows: 1

   * - Phase
     - Flops
     - Share
   * - 0
     - slices 0 and 4, top (10,409)
     - 35.9%
   * - 1
     - slices 1 and 5 (6,187)
     - 21.4%
   * - 2
     - slices 2 and 6 (6,187)
     - 21.4%
   * - 3
     - slices 3 and 7 (6,187)
     - 21.4%

The plan assumed 2,000 flops in the top, which gave 31.1% on phase 0. With
the top at about twice that, phase 0 is a little over the third that the
specification allows per edge, so the top's flop count decides this figure.
With ``T`` chain flops in the top, phase 0 carries ``(T + 6,187) / (T +
24,748)`` of the flops, which stays at or under 36.1% while ``T`` is at most
4,298. With six slices the offset matters most. Slice k on phase ``k mod 4``
would put 45.4% of the flops on phase 0, while the offset gives at most
31.7%.

The top holds these chain flops, counted from its synthesized netlist for
release run 13 (4,222 on the chains, 6 off them).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Held state
   * - ``u_reduce``
     - 707
     - the plane totals, the totals of each window until its setpoint
       issues (five entries), the issued totals
   * - ``u_status_cross``
     - 638
     - the status bundle, held and copied across to ``apb_clk``
   * - ``u_archive_east``, ``u_archive_west``
     - 514
     - the 256-bit archive word and its valid at each end
   * - ``u_filter``
     - 441
     - position and velocity of two surfaces, history, pipeline
   * - ``u_peak``
     - 321
     - totals, numerator and denominator of the interpolation
   * - ``u_config_cross``
     - 288
     - the configuration bundle, held and captured in ``clk``
   * - ``u_collector``
     - 272
     - the plane sums in carry-save form, the window and delivery state
   * - ``u_beat_delay``, eight copies
     - 272
     - two beat stages per slice (17 bits each)
   * - ``u_regs``
     - 217
     - the APB register file
   * - ``u_broadcast_copy``, eight copies
     - 168
     - the last configuration and reset stage per slice
   * - ``u_divider``
     - 151
     - the restoring divider and its tokens
   * - ``u_step``
     - 121
     - the window classification
   * - run configuration, ``u_config_delay``, resets
     - 112
     - configuration taken per run, its delay, reset synchronizers
   * - ``u_phase``
     - 6
     - phase counter and ``scan_en`` retiming, off the chains

Every unit holds the state that its function in the interface specification
needs, and the two clock crossings hold each bundle twice by design. The
collector keeps three plane sums as they arrive rather than six beats of every
slice, which took 768 flops and, with the drain and its beat tree, put 37.5% of
the flops on phase 0 on release run 12. The phase
assignment stays as it is, and the shift IR drop is checked on phase 0, which
switches the most.

Scan enable
-----------

``scan_en`` has a 2 ns input delay, which does not fit the 1.25 ns step
between phases. It is therefore registered once on phase 0 (``se_ph0``).
Group 0 uses ``se_ph0`` directly, and groups 1 to 3 retime ``se_ph0`` on their
own phase. All four groups then change mode in the same shift cycle, one cycle
after ``scan_en`` changes at the port. Each group's enable is ANDed with
``test_mode`` after its last register, so it is 0 in ``func`` from any start
state, and timing analysis sees it held at 0 there. These four flops, the
phase counter and the clock muxes are test control and are not on a chain.

Scan chains
-----------

Scan is full. Synthesis maps to non-scan flops and a script swaps them for
``SDFHx*`` cells afterwards. Clock gates are ``ICGx*`` cells behind
``zfe_clock_gate`` with their test enable on ``scan_en``. Each slice has five
chains that stay inside the slice and so inside one phase, which is why no
chain needs a lockup latch. Chains are ordered by placement and never end on a
synchronizer's first stage. At the top, within each half of a chain, the flops
of one clock group (one clock gate's registers, or the ungated registers of
one clock mux) run together, the groups in the order of their mean distance
from the scan ports: a hop between two groups crosses two local trees whose
latencies differ by tens of picoseconds, and every such hop took hold cells
on its scan-in pin (see Slice timing views). On run top_route_16 the
top's chains hop between groups 164 times, where ordering by place alone gave
2,124.

The top's chains shift beside the phase 0 slice chains, so their length must
be within 5% of those, or the top adds shift cycles to every pattern or leaves
its own chains short. A slice holds 3,093 chain flops and the top 4,222 (the
two phase counter flops and the four ``scan_en`` retiming flops are off the
chains). The chain counts are chosen together.

.. list-table::
   :header-rows: 1

   * - Slice chains
     - Slice chain length
     - Top chains
     - Top chain length
     - Top against slice
   * - 5
     - 618 to 619
     - 7
     - 603 to 604
     - -2.5%
   * - 5
     - 618 to 619
     - 8
     - 527 to 528
     - -14.7%

Five slice chains and seven top chains meet the rule, at 47 scan ports
(``5 x NUM_SLICES + 7``). Nothing is added to or removed from the top to reach
a chain length. The lengths are those of the top's scan stitch in release run
13.

Timing budgets
==============

Core cycle
----------

A 909 ps cycle loses 27.3 ps to setup uncertainty, which leaves 881.7 ps for
clock-to-Q, logic, wire and setup under 5% derate. The stages that bind are
the four focus-measure adders, the selector's compares and the divider's
36-bit subtract, each alone in its stage. The SRAM read (218 ps, or 240 ps
with the 10% derate for its typical-only view) goes straight into the capture
register, helped by the SRAM clock offset.

Port windows
------------

The external delays are the specification's. After setup uncertainty they
leave the following time inside the design, from port to first flop or from
last flop to port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Window inside the design
   * - ``pix_*`` inputs
     - ``clk``
     - 410 ps
     - 909 - 27.3 - 410 = 471.7 ps
   * - ``fuse_*`` outputs
     - ``clk``
     - 365 ps
     - 909 - 27.3 - 365 = 516.7 ps
   * - ``arc_in_*`` inputs, ``arc_out_*`` outputs
     - ``clk``
     - 455 ps
     - 909 - 27.3 - 455 = 426.7 ps each
   * - ``sp_*`` outputs
     - ``clk``
     - 500 ps
     - 909 - 27.3 - 500 = 381.7 ps
   * - ``apb_p*`` inputs and outputs
     - ``apb_clk``
     - 4 ns
     - 10 - 0.3 - 4 = 5.7 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - the chain's phase, phase 0 for ``scan_en``
     - 2 ns
     - 5 - 0.15 - 2 = 2.85 ns

The pixel and fused-pixel ports pass straight from the top's south and north
edges to the slice below or above, with no register in the top. A slice port's
external delay is therefore the top's external delay plus the top's share of
the path. We take that share as 90 ps, made of about 25 ps for the port
buffer, 15 ps for the band and the slice pin, 20 ps for a repeater where a
port does not sit under its slice pin, and 30 ps for the offset between the
slice's port registers and the top's mean clock arrival. The configuration,
reset and beat ports face the top's pipeline registers across a hop of up to
950 um, which takes about 490 ps with its repeaters, so the top keeps 580 ps
of those.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - External delay in ``func``
     - Left inside the slice
     - External delay in ``shift`` and ``capture``
   * - ``pix_*``, ``scan_in``
     - 410 + 90 = 500 ps
     - 381.7 ps
     - 2,000 + 90 = 2,090 ps
   * - ``fuse_*``, ``scan_out``
     - 365 + 90 = 455 ps
     - 426.7 ps
     - 2,090 ps
   * - ``arc_in_*``, ``arc_out_*``
     - 455 ps
     - 426.7 ps
     - 3,750 + 455 = 4,205 ps
   * - ``con_*``, ``cfg_*``, ``rst``
     - 580 ps
     - 301.7 ps
     - 3,750 + 580 = 4,330 ps

In test the archive, beat, configuration and reset paths cross to the
adjacent phase, 1.25 ns away, so their slice delays carry the other 3.75 ns of
the 5 ns period.

The 90 ps share was an estimate. On the routed top of run top_route_2 we
measured it with ``scripts/timing/port_budgets.tcl`` (sessions of the slice
and of the top in ``func`` and ``shift`` at SS and FF). Counted from the mean
arrivals, the pixel input share comes out at 88.6 ps, but its make-up differs:
the port buffer and wire take 22 to 30 ps at SS and no port needs a repeater,
while the top's registers see the clock 24 to 58 ps after the slice's (45 to
71 ps at FF). The two trees part at the clock root, so the 5% derates act on
both and add about 43 ps, which a budget counted from the means leaves out.

.. list-table::
   :header-rows: 1

   * - Slice ports (worst slice), ``func`` at SS
     - Top's side
     - Budget needed, from the means / as timed
     - Present budget
   * - ``pix_*``, ``scan_in``
     - 22 to 30 ps
     - 499 / 542 ps
     - 500 ps
   * - ``fuse_*``, ``scan_out``
     - 41 to 53 ps
     - 393 / 395 ps
     - 455 ps
   * - ``cfg_*``, ``rst``
     - 70 to 211 ps
     - 194 / 238 ps
     - 580 ps
   * - ``con_*``
     - up to 425 ps
     - 497 / 577 ps
     - 580 ps
   * - ``arc_*`` between slices 3 and 4
     - 0.1 to 3 ps
     - 459 / 494 ps
     - 455 ps

Added to the slice's own use of the window, every path still fits the cycle:
the least left is 44.4 ps on ``scan_in`` of slice 7 (539.0 ps in the slice and
298.3 ps in the top, of 881.7 ps), and the top's setup check against the
slice's timing view is positive on every class. The budgets for ``pix_*``,
``scan_in`` and ``arc_*`` are therefore too tight by up to 42 ps as written,
and those for the shift archive hop cannot hold by construction: the hop to
the next slice crosses to the next phase, so both slices and the channel share
1,250 - 150 = 1,100 ps, of which each slice keeps 645 ps. The hold side
assumes ``-min 0``, and the top's check with the slice's view reads
-10 / -21 ps (SS / FF) on ``cfg_*`` and ``rst``, -59 / -112 ps on ``con_*`` and
-72 / -91 ps at the east archive register, which the top mends with hold
delay.

The slice's constraints now carry the measured budgets: 545 ps for ``pix_*``
and ``scan_in``, 600 ps for ``con_*`` and 475 ps for ``arc_*`` in ``func``;
2,200 ps for ``pix_*`` and ``scan_in`` and 4,355 ps for ``arc_*`` in shift and
capture, so that each slice keeps 495 ps of the shift archive hop. Timed with
them on the layout of run slice_route_8, before any rebuild, every class kept
positive setup: +42.7 ps on ``pix_*`` and +98.1 ps on ``con_valid`` in
``func`` at SS, where the slice's worst path (+5.9 ps, ``cfg_threshold``)
doesn't change.

On the hold side the contrast outputs get a budget of their own. The top's
beat delay registers take their clock from the tap beside each slice, which
comes later than the slice's registers: flat timing of run top_route_14 at
``func`` FF put their hold requirement up to 63 ps after the slice's mean
register arrival, and 24 of them missed hold by up to 11.4 ps. With
``set_output_delay -min -60`` on ``con_*``, which with the 8 ps of hold
uncertainty is 5 ps past the latest of those registers, each slice pads its
17 beat outputs itself, where the hold-cell budget has room (4.3% of the
slice's cell area against 7.9% at the top). The east archive's registers,
behind the last slice alone, waited up to 81 ps; the top mends those with
hold cells. Clocking them earlier would not serve: they drive the archive
output ports, and at SS they already set the top's port skew (30.3 ps of the
45.45 ps allowed, run top_route_14).

The archive bus runs from slice to slice across a channel. Each slice keeps
426.7 ps on each side, so two neighbours use 853.4 ps of the 881.7 ps and
leave 28.3 ps for the channel wire. A 10 um wire on M6 needs a few
picoseconds. The top's west and east archive registers get the same budget to
the first and from the last slice.

The setpoint and APB registers sit at the east end beside their ports.

Floorplan
=========

Slice outline
-------------

Utilization is sized on the placed area, including tap cells, the clock tree,
hold buffers and port buffers. Those add about 210 um2 to the synthesized
area, and sizing on synthesis area alone gave 55% after placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Standard cells with taps, routed, with the tree, hold and port buffers
       (run slice_route_5: 22% over the scan-swapped netlist)
     - 2,534 um2
   * - Six SRAMs, 16.72 um x 84 um each
     - 8,427 um2
   * - Core at 54% utilization, (2,537 + 8,427) / 0.54
     - 20,304 um2
   * - Height for an aspect ratio of 1.5, sqrt(20,304 x 1.5), on a 2.16 um step
     - 174.96 um
   * - Width, 20,304 / 174.96, on a 0.432 um step
     - 116.208 um
   * - Die with the core margins
     - 117.936 um x 179.28 um

Two SRAMs stack to 168 um, so the 174.96 um core leaves 6.96 um between the two
SRAMs of a column, enough for their halos and a row of repeaters. The first
outline (114.912 um x 172.8 um) was sized on the placed area and came out at
55.2% once routed; the routed slice of run slice_route_6 fills 53.78% of
this one.

Slice placement
---------------

The six SRAMs stand in three columns of two, one column per plane, with their
pins facing the logic. The plane 0 column is at the west edge, mirrored so its
pins face east. The plane 1 and plane 2 columns face west. The logic of planes
0 and 1 lies between the first two columns, and the logic of plane 2 with the
selector, accumulators and outputs lies between the last two. The 128-bit
capture registers sit along each SRAM's pin edge.

Routing uses M1 to M6. Power uses the M1 and M2 rails with M5 and M6 straps.
The archive bus crosses the slice on M5 and M6 among the six SRAMs.

.. list-table::
   :header-rows: 1

   * - Slice side
     - Pins
   * - south, under the west logic
     - ``pix_plane0``, ``pix_plane1`` on M5
   * - south, under the east logic
     - ``pix_plane2``, ``pix_valid``, ``pix_last``, ``clk``, ``rst``,
       ``cfg_*``, ``scan_en``, ``scan_in``, ``scan_out`` on M5
   * - north, over the east logic
     - ``fuse_valid``, ``fuse_pixel``, ``fuse_plane``, ``con_valid``,
       ``con_data`` on M5
   * - west
     - ``arc_in_valid``, ``arc_in_data`` on M6, spread over the height
   * - east
     - ``arc_out_valid``, ``arc_out_data`` on M6, at the same heights as the
       west pins, bit 0 lowest and the valid in the middle

Top outline
-----------

The slices stand in a row at R0 with 10 um channels, so each slice's east pins
face the next slice's west pins and the archive bus runs straight across on
M6. Above the slices only M7 is free for the top, and it is vertical, so all
horizontal top routing and all top cells outside the end regions go into a
10 um band along the north and the south edge.

The north band carries the contrast beats east, 17 wires per slice and 136 at
the east end. The south band carries the configuration broadcast and the
reset west (21 wires) and the clock and phase trees. A 10 um band holds about
208 tracks on M4 and 156 on M6, so either band has room for its wires and
for the repeaters and pipeline registers it holds.

.. list-table::
   :header-rows: 1

   * - Item
     - Width or height
   * - Eight slices
     - 8 x 117.936 = 943.5 um
   * - Seven channels between slices, on the 127.872 um slice pitch
     - 7 x 9.936 = 69.6 um
   * - West end, core margin and west archive register
     - 10.9 um
   * - East end region (shared logic, east archive register, APB,
       setpoint) and core margin
     - 36.6 um
   * - Die width
     - 1,060.56 um
   * - South band and core margin, slice, north band and core margin
     - 12.3 + 179.3 + 13.6 = 205.2 um

The east region holds the shared logic, about 3,190 um2 of placed cells
(run top_place_14), at about 55% density over the core height. The north
band also takes some of the collector's beat registers, which placement puts
on the way from each slice's contrast pins to the east end. These figures are
those of run top_place_14. The top's ports are placed by the slice they serve, as
listed in the integration notes, and the shared ports are at the east end.
Signals route up to M7. Power comes from a 50 um bump array, VDD and VSS in a
checkerboard, onto M9 and M8 straps every 6.25 um per rail, with M7 straps
every 2.7 um per rail over the whole die, which meet the slices' M6 supply
pins (see Power and IR drop).

Power and IR drop
=================

Functional power is planned at about 1.2 W/mm2 on the dense cluster image,
which is about 260 mW for the die, of which 144 mW is the 48 SRAMs at 3 mW
each. In shift the SRAMs are disabled and the four phases spread the flops
over four edges, with phase 0 carrying the largest share.

The specification allows 3% static IR drop per rail at 1.25 times each mode's
peak power. Because the drop in the top's grid and in a slice's grid add, we
share the limit between the levels. Our own IR script takes its currents at
the slow corner, so it counts the drop as a share of that corner's 0.63 V.
The sign-off command takes its currents at the typical corner and counts the
drop as a share of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x peak
     - At 0.63 V (own script, SS)
     - Sign-off limit at workload power (0.7 V, TT)
   * - ``zfe_slice``
     - 1%
     - 6.3 mV
     - 0.8%
   * - ``zfe_top``
     - 2%
     - 12.6 mV
     - 1.6%

The sign-off command measures the drop at the workload's power, so its limits
are the shares divided by 1.25. They equal the shares only when the workload's
power window is the peak, so the power window is set to the active part of the
lines of the dense cluster image. A workload at 93% of the active-line peak
would let a slice pass at 0.78% while it reaches 1.05% at 1.25 times the peak.
Our own IR script, which scales each mode to 1.25 times its peak, is therefore
the binding check, for ``func`` and for ``shift`` with random fill.

Supply feed
-----------

The die is fed from a 50 um bump array centred on it, 21 columns by 4 rows.
VDD and VSS bumps alternate in a checkerboard (VDD where column and row add
up to an even number, counted from the south-west bump), so each rail has 42
bumps and a bump's nearest neighbours of the same rail stand 70.7 um away on
the diagonals. Each bump lands on a pad of 25 um by 25 um over the M9 straps.
The sign-off configuration of the top lists, under ``power.sources``, one feed
point at each crossing of an M9 and an M8 strap of the bump's rail under its
pad: four M9 straps and four M8 straps of each rail pass under a pad, which
gives 16 points a bump and 672 a rail. ``scripts/power/bump_sources.tcl``
writes these points from the built grid, and our own IR script reads the same
list and fails if a point is not on an M9 strap of its rail.

A slice is fed through its M6 pins from the top's M7 straps. Sign-off holds the
whole length of every M6 pin at the supply. Our own script feeds the pins
only where an M7 strap of the same rail crosses them, as in the top, which is
the closer model. At equal instance powers it reads 3% above sign-off's feed
with the M7 straps every 2.7 um (2.66 against 2.59 mV on slice_route_6),
and 12% above with the former 10.8 um.

Currents
--------

Currents are those of our own IR script at 1.25 times the peak, at the slow
corner and 0.63 V. Each SRAM counts 3 mW in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slice power (mW)
     - Slice current per rail (mA)
     - Top power (mW)
     - Top current per rail (mA)
     - Per bump (mA)
   * - ``func``
     - 51.6 (29.1 cells, 22.5 SRAMs)
     - 82
     - 432.0 (413 in slices)
     - 686
     - 16.3
   * - ``shift``
     - 27.5
     - 44
     - 228.1
     - 362
     - 8.6

Over one slice's footprint (118 um by 179 um) stand about 4.2 bumps of each
rail, which carry its 82 mA.

Layer resistance
----------------

Both our script and sign-off take the kit's resistance per square and per
cut. The platform's ``setRC.tcl`` gives the same values per micron of minimum
width for M1 to M7, and none for M8 and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Ohm per square
     - Width in the grid (um)
     - Ohm per um of strap
     - Via below, ohm per cut
   * - M1
     - 1.268
     - 0.018 (rail)
     - 70.4
     -
   * - M2
     - 0.832
     - 0.018 (rail)
     - 46.2
     - V1 17.2
   * - M5
     - 0.463
     - 0.12
     - 3.86
     - V4 11.8 (V2, V3 17.2)
   * - M6
     - 0.380
     - 0.288
     - 1.32
     - V5 11.8
   * - M7
     - 0.401
     - 0.544
     - 0.74
     - V6 8.2
   * - M8
     - 0.401
     - 1.6
     - 0.25
     - V7 8.2
   * - M9
     - 0.401
     - 1.6
     - 0.25
     - V8 6.3

Slice grid
----------

The slice uses M1 to M6 only. The cells' M1 and M2 rails (0.018 um) run
together at the row pitch, M5 straps join them through M2 to M5 via stacks,
and the M6 straps, which are the slice's supply pins, cross the M5 straps.
The SRAMs' M4 pins are joined from the M5 straps that cross them.

The rails and the via stacks take most of the drop. A VDD rail serves a band
0.54 um high, and in the densest logic (about three times the slice's average
of 4.4 uA/um2, near the clock buffers and capture registers) a rail segment
between two straps of length L carries about 13 uA/um2 x 0.54 um x L. The
segment's midpoint drops I x 27.9 ohm/um x L / 8 (M1 and M2 in parallel), and
each stack (V2, V3 and V4 in series, about 46 ohm) carries the segment's
current.

.. list-table::
   :header-rows: 1

   * - M5 pitch per rail
     - Segment current
     - Rail drop
     - Stack drop
   * - 5.4 um
     - 38 uA
     - 0.72 mV
     - 1.7 mV
   * - 2.7 um
     - 19 uA
     - 0.18 mV
     - 0.87 mV

The M5 straps therefore stand at 2.7 um per rail (0.12 um wide, pairs
0.072 um apart), twice as dense as before. They take about 14% of the M5
tracks. The slice routed with them (run slice_grid_1) used 12.5% of the
remaining M5 resources in global routing, with no overflow on any layer, and
ended with no router violations. The M6 straps stay at 5.4 um per rail and
0.288 um, since M6 between the M7 feed points carries only a few microamps
per micron. The strap pair just inside each row end at an SRAM halo stays.

Top grid
--------

M8 and M9 carry only power, so they are used densely: straps 1.6 um wide at
6.25 um per rail (an eighth of the bump pitch), VDD and VSS 3.125 um apart,
which leaves the 1.0 um spacing that wide metal needs. Each rail takes 25.6%
of each layer, and four straps of each rail pass under every pad. Spread
from one bump over the cell of 5,000 um2 that it feeds, the two layers drop
about I x Rs / 2 pi x (ln(R/r) - 1/2), with I = 16.3 mA, Rs = 0.401 / 0.256
= 1.57 ohm/sq, R = 40 um and a pad radius r = 14 um, which is about 2.2 mV.
The solver, with each layer carrying current in one direction only, gives
4.1 mV in func (bumps against every M9 strap held at the supply).

M7 is the only top layer over the slices, and the top's routing uses it for
less than 100 um of wire. Its straps are 0.544 um wide (the widest on M7) at
2.7 um per rail, VSS and VDD 1.35 um apart, over the whole die. Each slice
M6 pin is then met by a strap of its rail every 2.7 um, some 1,400 crossings
per rail and slice, about 60 uA each. The M5 straps of the top's bands and
east region stand at 2.7 um per rail as in the slice, and the M6 straps at
5.4 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Share of the layer
     - Vias (cut pitch)
   * - M9
     - 1.6
     - 6.25
     - 51%
     - to M8, 0.114 um
   * - M8
     - 1.6
     - 6.25
     - 51%
     - to M7, default
   * - M7
     - 0.544
     - 2.7
     - 40%
     - to M6, 0.34 by 0.08 um
   * - M6 (top)
     - 0.288
     - 5.4
     - 11%
     - to M5
   * - M5 (top and slice)
     - 0.12
     - 2.7
     - 9%
     - to M2

Budget and results
------------------

.. list-table::
   :header-rows: 1

   * - Part of the path (func, 1.25 x peak)
     - Budget
     - Result
   * - Top: bump spreading on M9 and M8
     - 5 mV
     - 4.1 mV
   * - Top: M8 down to the slice pins and the band cells
     - 7.6 mV
     - 6.2 mV
   * - Top total
     - 12.6 mV (2%)
     - 10.4 mV (1.64%)
   * - Slice: M6 pins to the cells
     - 6.3 mV (1%)
     - 3.6 mV (0.56%)

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - ``func`` VDD / VSS
     - ``shift`` VDD / VSS
   * - Own script, ``zfe_slice``, slice_grid_1
     - 1%
     - 0.56 / 0.49%
     - 0.09 / 0.09%
   * - Own script, ``zfe_top``, top_route_1 cells on the new grid
     - 2%
     - 1.64 / 1.48%
     - 0.75 / 0.79%
   * - Sign-off ``ir``, ``zfe_slice``, slice_grid_1
     - 0.8%
     - 0.24% (47.1 mW)
     -

The top's figures come from the cells and parasitics of run top_route_1
with the new grid put in place of the old one, since the top has not been
placed and routed on it yet. Its worst cell is one of a clump of phase 0
delay buffers in the north band, which the clock balance places close
together. The slices' worst point is 9.3 mV (1.48%).

Targets
=======

The specification's targets are checked at the corners given under Clocking.
Where the sign-off command does not measure a target, one of
our own scripts does. Targets derived above are given in their section.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - Core clock, port windows
     - Clocking, Timing budgets
     - sign-off timing, flat timing script
   * - Setpoint latency
     - Latency
     - bench figure ``setpoint_latency_cycles``
   * - Fused pixels per measured line
     - 2,048
     - bench figure ``fused_pixels_per_line``
   * - Setpoints
     - one per line, at most 2,200 cycles apart
     - bench figure ``setpoint_interval_cycles``
   * - Slice utilization and aspect, channels
     - Floorplan
     - utilization script, floorplan check
   * - SLVT share
     - at most 35% of cells
     - SLVT script
   * - Skew of ``clk`` through the hierarchy and within each phase
     - 100 ps
     - skew script
   * - Hold buffers
     - under 8% of cell area
     - hold-buffer script
   * - Static IR drop
     - Power and IR drop
     - IR script
   * - Shift flops per phase edge
     - about a third at most
     - chain-and-phase description
