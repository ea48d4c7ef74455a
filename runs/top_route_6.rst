Top route 6: hold on extracted parasitics within the area allowed
=================================================================

Run top_route_6 is run top_route_5 (record ``top_route_4.rst``) with two changes after the
tree: no hold repair after global routing, and a hold ECO after detailed routing on the extracted
parasitics (``flow/top_hold_eco.tcl``), which stops at 7.9% of the cell area in hold cells. It
went through ``make top-final`` (routing 22 minutes and the ECO 17 minutes, both on 8 threads,
no overflow) and a full ``signoff run signoff/zfe_top.toml --record``, and the own scripts were
run on it.

The ECO
-------

On the routed top the flow's own timing (flow constraints, both corners, extracted) read setup
-43.2 ps and hold -75.9 ps, with the hold cells of the repair after the tree at 186.2 um2
(4.95% of the cell area). One round put in 1,632 hold cells (HB2 to HB4), worst endpoint first,
each while its setup slack at SS kept 25 ps over twice the cell's delay at FF, until the hold
cells reached 306.5 of 3,880.6 um2 (7.90%). The router then routed every signal net again
(26,598 nets) over new global routes, and the database was saved before extraction, which drops
the router's patches. The flow's report after it read setup -45.8 ps and hold -46.3 ps. Sign-off
``lvs`` passes on this layout. The ECO of run top_eco_1 saved its database after extracting it,
which may be why two M2 shapes of its database were missing from its GDS; that was not tested
further.

Sign-off
--------

The full ``signoff run signoff/zfe_top.toml --record`` (this working copy, 45 minutes on 8 jobs)
read ``SIGNOFF FAIL``: 25 checks passed, among them DRC (2,440 s), LVS, equivalence, the gate-level
runs (20 of 20), mutants, grid and routing; ``slack`` and ``electrical`` were open on the pending
list; two checks failed for reasons outside the layout. ``clocks`` passed every figure, and its
one failing item asked for the pending ``clocks`` row to be removed. ``levels`` found no sign-off
run of the slice that judged its GDS, because the working copy held none; the same copy also
counted each slice with no power in ``power`` and ``ir`` (7.7 mW, IR 0.27%), since the slice's run
gives that figure. With the pending row removed and the slice's run of slice_route_8 in place,
``--only clocks,levels`` passed both checks, and ``--only power,ir --record`` passed both with
384.3 mW and an IR drop of 1.03% (VDD) and 1.07% (VSS), as on top_route_3. That leaves 27 checks
passing and ``slack`` and ``electrical`` open.

=====================================  ===========================  ===========================
figure (sign-off unless marked)        top_route_3                  top_route_6
=====================================  ===========================  ===========================
setup func SS                          -38.2 ps (5 endpoints)       -45.8 ps (22 endpoints)
hold func SS / TT / FF                 -67.2 / -84.6 / -96.9 ps     +1.0 / +1.9 / -17.3 ps
hold func endpoints missing, FF        1,372                        148
hold shift SS / TT / FF                -89.3 / -104.6 / -113.0 ps   -39.6 / -22.7 / -45.2 ps
hold shift endpoints missing, FF       1,424                        519
port skew (worst corner)               115 ps                       22.8 ps (FF)
clock slew at TT                       55.6 ps                      56.1 ps
clock latency, clock skew              0.84 ns, 217 ps              0.92 ns, 123 ps
slew over the limit                    10 pins (0.45 ns)            4 pins (0.337 ns)
hold cells (own script)                7.77 %                       7.90 %
SLVT share (own script)                11.1 %                       10.4 %
flat timing, setup / hold (SS, FF)     -38.2 / -98.3, -118.9 ps     -45.8 / -10.9, -39.2 ps
flat timing, hold shift SS / FF        -89.3 / -113.0 ps            -53.8 / -45.2 ps
flat skew clk, SS / FF                 215.0 / 163.3 ps             108.5 / 81.2 ps
flat skew shift phase 0, SS / FF       216.9 / 164.3 ps             116.6 / 91.9 ps
IR drop at 1.25 x peak, func / shift   1.438 / 0.835 %              1.438 / 0.795 %
=====================================  ===========================  ===========================

What is left
------------

- Setup: the 22 endpoints are the collector's clock gate enables, reached from ``cfg_enable`` in
  the east region across some 1,000 um of the north band (some 620 ps of buffered wire at SS),
  and each gate takes its clock about 190 ps before ``cfg_enable``'s register, since its own
  registers hang below it on a tree of three levels.
- Hold: the misses are the paths between the slices and the top (slice outputs into the beat and
  east archive registers) and, in test, between the APB and core trees. They share only the
  clock port or the phase trunk, so the 5% derate each way of sign-off costs them about 70 ps at
  SS and 40 ps at FF of the data delay, whatever the skew. The hold cells reached the area
  allowed before these were all mended. A deeper shared clock path (the top's core clock taken
  from the slices' trunk, not beside it from the port) would cut that cost.
- Slew: four input pins of long-wire buffers, up to 0.337 ns against 0.32 ns.
