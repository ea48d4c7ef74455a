Top clock trees 1 to 4: clones, the tree builder's balance and our own
=====================================================================

The top's clock reaches eight slice clock muxes, three muxes of its own (east core, west archive
and APB) and, in test, four phase nets from the phase counter. Each slice adds its own insertion
behind its clock pin (310.2 ps at SS and 154.0 ps at FF on run slice_route_6). The runs below were
each taken from the placed top through ``make top-cts`` (tree, balance, repair) and judged on the
clock arrivals that the balance stage prints and on the slack before repair.

Run 1: the tree builder alone
-----------------------------

The tree builder splits every net that drives both gates and registers by cloning its driver, and
it did so for the phase drivers and the east mux. The SDC defines the phase clocks on
``u_phase.u_phaseN/Y``, so every slice behind ``clone_2_u_phase.u_phase0`` had no clock in test.
Each clone of a clock-path cell is now folded back into its original after the tree is built
(``Clock-path clones folded back: 8``). The slice muxes had also been pulled to the clock port
by the placer; they now sit in the south band under each slice's clock pin.

Run 2: the builder's balance off, our own on
--------------------------------------------

With ``-delay_buffer_derate 0 -no_insertion_delay`` and a balance of our own (the slices to the top's
registers in func, each phase within itself in test), the slices' pins came to 1,120 ps at SS
against 1,430 ps for the top's registers, but the gated branches of the top's own trees stayed
hundreds of ps apart, and the phases were not balanced against each other. Before repair::

    setup -1214.3 ps  shift_ph1  g_slice[4].u_slice to g_slice[5].u_slice
    hold  -1260.8 ps  shift_ph0  u_phase.enable_ph0 to g_slice[4].u_slice
    setup  -427.2 ps  clk        u_divider.fraction[0] to u_step.product_sum[9]

Data crosses from each phase to the next a quarter period later, so all phases must share one
latency, and the scan enable retiming registers, which sit at the phase roots, must be clocked as
late as the registers that they feed.

Run 3: leaf balance
-------------------

Bringing every leaf of the top's trees up to the 90th percentile of the leaf means took 4,484 delay
buffers, and the nested requests moved one another. Before repair setup was -773 ps and hold
-739 ps inside the core clock domain, and ``repair_timing`` crashed (signal 11 in
``UnbufferMove``). This was dropped.

Run 4: the builder's balance on, ours for the phases and the slices
-------------------------------------------------------------------

The tree builder's own balance handles the gated branches and counts the slices' insertion from
their timing models. Our stage then brings every slice to one latency in each mode, the top's
registers to the slices' pins plus their insertion, and each scan enable register to its phase.
Clock arrivals at SS after this stage: slice pins 1,176 to 1,192 ps in func (mean plus insertion
about 1,496 ps) against 1,492 ps for the east registers' mean and 1,506 ps for the west; in test
1,166 to 1,284 ps at the slice pins against 1,503, 1,705 and 1,525 ps for the east, west and APB
registers. At FF the top's registers come about 100 ps after the slices, because the delay
buffers scale with the corner more than the top's long wires do. Repair then stopped with a crash
on the clock buffers that the bound on the static ``test_mode`` reaches through the muxes; repair
now leaves ``test_mode`` out.

Run 5: the clock gates' branches
--------------------------------

A look at run 4's arrivals by nearest clock gate showed the cause of the misses inside the core
domain: at SS the registers behind the east region's clock gates sat at 1,155 to 1,246 ps, those
on the ungated tree at 1,610 to 1,846 ps, and those behind the collectors' gates by the slices at
1,617 to 1,730 ps. The balance stage now first brings every leaf that drives ungated registers
alone up to the 90th percentile of their means, and then each clock gate's registers up to the
ungated mean at the gate's clock pin (2,270 delay buffers in all). After it, at SS, the slices'
pins plus their insertion come to about 1,648 ps against 1,644 ps for the east registers' mean in
func, and about 1,740 ps against 1,749, 1,830 and 1,763 ps for the east, west and APB registers in
test; at FF the top's registers come about 34 ps after the slices. Before repair, hold was
-289 ps (was -693 ps in run 4). This tree was routed as top_route_1.

A sixth run added ``repair_clock_nets`` after the tree for the long phase wires. It was stopped in
detailed routing to leave time for the full sign-off run of top_route_1, and its change was not
kept.
