Top route 3 and ECO 1: even local trees, the new grid, and a hold ECO
=====================================================================

Run top_route_3 is the first top with the power grid of record ``power_grid_1.rst`` and the local
trees of record ``top_tree_2.rst``, on the slice of run slice_route_8. It went through
``make top-final`` (routing 34 minutes on 8 threads, no overflow, 0 router violations) and
``signoff run signoff/zfe_top.toml`` up to the timing, clock, electrical and IR checks. The
sign-off run was stopped before DRC and the gate-level runs, because the ECO below replaced the
layout. The ECO stage (``flow/top_eco.tcl``, 27 minutes) then took the routed database, repaired
hold with the hold cells allowed and setup on global-route parasitics, and routed every signal net
again; its result is run top_eco_1. It is kept out of ``make top-final`` (see ECO below), so the
layout that ``make`` builds is that of top_route_3, which then had a full
``signoff run signoff/zfe_top.toml --record``.

Grid and IR
-----------

Sign-off ``ir`` now feeds each rail at its bumps (``power.sources``, 504 points for VDD and 336
for VSS) and passes; its only failure was the pending row for the old grid, which asked to be
removed. The own script, fed at the same points, reads at 1.25 times the peak::

    ir drop zfe_top func VDD: PASS, 8.79 mV (1.396% of 0.63 V, limit 2.0%) at g_slice\[3\].u_slice
    ir drop zfe_top func VSS: PASS, 9.06 mV (1.438% of 0.63 V, limit 2.0%) at g_slice\[3\].u_slice
    ir drop zfe_top shift VDD: PASS, 4.67 mV (0.742% of 0.63 V, limit 2.0%)
    ir drop zfe_top shift VSS: PASS, 5.26 mV (0.835% of 0.63 V, limit 2.0%)

Timing
------

=====================================  ===========================  ===========================
figure (sign-off unless marked)        top_route_2                  top_route_3
=====================================  ===========================  ===========================
setup func SS / TT / FF                -24.2 / +124.5 / +172.5 ps   -38.2 / not read / +153.9 ps
hold func SS / TT / FF                 -151.8 / -138.5 / -127.4 ps  -67.2 / -84.6 / -96.9 ps
hold shift SS / TT / FF                -151.8 / -138.5 / -127.4 ps  -89.3 / -104.6 / -113.0 ps
hold endpoints missing (func FF)       1,318 (shift FF)             1,372
clock slew at TT                       309 ps                       within 60 ps
port skew (worst corner)               152 ps                       115 ps
clock skew through the hierarchy       not run                      215.0 ps SS, 163.3 ps FF
hold buffers (own script)              not run                      7.77 %
=====================================  ===========================  ===========================

The setup misses are five clock gate enables of the collector, which ``cfg_enable`` reaches across
some 500 um of the north band. The hold misses are of two kinds. The slices' ``con_data`` outputs
reach the beat registers of the north band too early at FF, and scan paths run between the APB
and the core trees. The balance evens the top's registers against the slices' at SS, where they
meet within 6 ps; at FF the top's registers come about 50 ps after the slices' (419.9 against
371 ps), since more of the top's latency is wire, which does not speed up at the fast corner, and
the APB tree comes some 20 ps before the core tree.

ECO
---

The ECO found 2,304 hold endpoints on global-route parasitics and inserted 2,449 hold cells before
it reached its limit of 12 % of the cells, and repaired 10 setup endpoints. The flow's own report
on extracted parasitics (flow SDC, both corners) read:

=====================================  ======================  ======================
figure                                 routed                  after the ECO
=====================================  ======================  ======================
setup WNS, TNS                         -38.2 ps, -70.6 ps      -40.9 ps, -212.4 ps
hold WNS, TNS                          -113.6 ps, -74.2 ns     -51.3 ps, -14.1 ns
hold cells and buffers (own script)    7.77 % of cell area     13.53 % of cell area
=====================================  ======================  ======================

A sign-off run on top_eco_1 read hold -0.8 / -0.9 / -32.9 ps (func SS / TT / FF, 226 endpoints at
FF) and -16.3 / -50.7 ps (shift TT / FF, 423 endpoints at FF), setup -40.9 ps (func SS, 43
endpoints), and passed equivalence, the gate-level runs (20 of 20), grid, power and parasitics.
It failed ``lvs`` on two shapes::

    fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at
    416.094 193.203 um, on M2 at 501.594 197.523 um

The routed top before the ECO passed the same item, and the cause was not found in this session:
neither shape is in the DEF that the GDS is streamed from. The run was stopped before DRC.

The ECO moved hold a long way, but it took the hold cells past the 8 % of cell area that the
specification allows and it broke the GDS, so it stays out of ``make top-final`` as
``make top-eco``. It treats the symptom. The cause is the corner: the next step is to
balance the top against the slices at both corners (a target between the SS and the FF gap, or
trunk stages with less wire), and to keep scan chains within one clock tree.
