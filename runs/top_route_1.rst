Top route 1: the first routed top
=================================

The top was taken from its placement (19,671 cells, die 1,051.1 x 207.4 um with the slices of run
slice_route_6) through the clock trees and balance of run top_cts_1 (record ``top_cts_1.rst``),
repair, routing on M2 to M7, fill and GDS (``make top-final``), and then through a full
``signoff run signoff/zfe_top.toml``.

Routing
-------

Global routing had no overflow on any layer (M2 10.5 %, M3 6.4 %, M4 7.8 %, M6 7.3 % of the
resources used) and detailed routing converged to 0 violations. The GDS holds the eight slice
instances with their own GDS.

Timing
------

The misses come from the top's own clock tree, not from routing. The tree builder leaves the
registers behind the east region's clock gates about 450 ps ahead of the registers on the ungated
tree, which spans the die from the broadcast copies beside each slice to the east region and
spreads over some 240 ps by itself. Our balance stage delays each gate's clock pin and the early
leaves, but the slow-corner paths inside the top's filter still see about 400 ps of skew::

    1702.9   clock network delay (propagated)     launch, u_filter.valid_3
    1300.5   clock network delay (propagated)     capture, u_filter.g_state[0].v_value[31]
    -322.2   slack (VIOLATED)

Hold repair was left out after the tree and after global routing: it faced thousands of endpoints
(-289 ps, TNS -397 ns) and made no progress in five minutes. Setup repair was bounded to the worst
paths (``-repair_tns 0 -max_iterations 300``) and kept from removing buffers, where it had crashed.

Results
-------

=====================================  =============================
figure                                top_route_1
=====================================  =============================
die                                   1,060.56 x 205.2 um
placed cells (top, no taps or fill)   23,764
setup, worst (sign-off)               -322.2 ps func SS, +41.0 ps func FF
hold, worst (sign-off)                -447.9 ps capture SS, -325.7 ps FF
clock latency, skew (sign-off)        2.16 ns, 392 ps
router violations, DRC                0, pass (450 of 2,247 windows)
LVS, equivalence, crossings           pass
flat timing, worst setup / hold       -322.2 / -439.4 ps
flat clk skew, SS / FF                291.7 / 254.3 ps
=====================================  =============================

The first full sign-off run failed ``gatesim``, ``power`` and ``ir`` as well, on a testbench
fault that also failed the synthesized netlist: Verilator 5.046 never re-evaluates gates fed only
by interface members written through the virtual interface, so the netlist's APB address decode
kept its time-0 value. With the bench fixed (commit a5baaa3), ``--only gatesim,power,ir`` passes
``gatesim`` 20 of 20 and ``power``. A second full run on the same layout with that bench
(``--record``) passed 25 checks and missed ``slack``, ``clocks`` and ``electrical`` (all from the
clock tree, as above) and ``ir``::

    fail drop/VDD: 3.1283 % (at most 1.6), 21.9 mV at g_slice[5].u_slice (709.272, 101.745)
    fail drop/VSS: 3.9417 % (at most 1.6), 27.6 mV at delaybuf_178_shift_ph0 (840.888, 193.32)

Its slack table is the first run's to the last digit.

The flat scripts read both netlists and the extracted parasitics of both levels. Their first run
flagged 3,249 drivers as partly unannotated; that was a name-escaping fault in the script's join
of the slice port nets (commit 05502e9), and the figures above are from the corrected run, with
every routed net annotated.
