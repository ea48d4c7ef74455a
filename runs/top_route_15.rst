Top routes 15 to 17: the new slice, scan chains that keep to their clock groups, split leaves
=============================================================================================

Run top_route_14 left flat timing the one own timing check that failed: hold at func FF missed by
11.4 ps on 195 endpoints at the slices' edges (170 of the east archive's data registers behind
slice 7, 24 beat delay registers) and by 7.6 ps in shift and capture. The hold ECO's second pass,
which adds 20 ps at a slice's edge, ran out of the 7.9% budget after 41 cells, and over 70% of the
top's hold cells sat on scan-in pins (record ``top_route_13.rst``). Both runs here take the slice
of run slice_route_10 (record ``slice_route_9.rst``): the measured port budgets, and the contrast
outputs padded in the slice to 60 ps past its mean register arrival.

Where the scan-in hold cells sat
--------------------------------

On the routed top of run top_route_14 each hold cell was traced to the pin that it feeds, and the
clock of the registers at both ends to the nearest clock gate, or to the clock mux for ungated
registers (a scratch script on the database, not kept). 2,331 hold cells fed scan-in pins of hops
between two clock groups, 91 of hops between two leaves of one group, and none a hop within one
leaf. The chains were stitched by place alone (each half of a chain by depth from the scan
ports), so in the east region, where the status, configuration, reduction, filter and divider
gates stand side by side, a chain stepped from one gate's tree to another's at most hops.

Change
------

``flow/scan_stitch.tcl`` with ``scan_group_by_clock`` (set in ``flow/zfe_top.tcl``; the slice keeps
its order): within each half of a chain, the flops of one clock group run together, the groups in
the order of their mean depth from the ports and each group's flops by depth. The chains keep
their lengths (615 and 616 flops) and their ports. On the global placement of run top_route_15
the hops between clock groups fell from 2,124 to 164.

A third change was tried and taken out before it was built: the east archive's data registers
aiming 40 ps before the other taps of the east region in the clock balance (commit f4524d0,
reverted in 4c416ca). Those registers drive the archive output ports, and in sign-off of run
top_route_14 they already set the top's port skew at func SS (30.3 ps of 45.45 ps allowed), so
that 40 ps sooner would have failed sign-off's ``clocks``.

Builds
------

A fresh clone of commit b71a2a3 with an empty ``build/`` built the slice (run slice_route_9) and
the top's synthesis. A second clone, of 65d1ff9 and later 4c416ca, took that clone's slice stages
up to placement and the top's synthesis, and built the slice from its tree step (run
slice_route_10) and the top from its floorplan: run top_route_15. A third clone, of 1e04601 (the
same flow as c44df02 on main), took the second clone's slice and top synthesis: its slice stages
ran again from scan stitching, since the stitch script changed, and gave the same DEF, Liberty
views and LEF byte for byte; the top ran from its floorplan: run top_route_16. All stages ran at 8
threads.

Results
-------

===========================================  ==========================  ==========================
figure                                       top_route_15                top_route_16
===========================================  ==========================  ==========================
scan hops between clock groups               2,124                       164
hold ECO cells, first pass / margin pass     1,573 / 325 (budget)        858 / 606
hold cells, own script                       7.90 % (3,773 cells)        5.18 % (2,503 cells)
hold cells on scan-in pins (traced)          not traced                  307
placed cells, cell area                      25,587, 3,879.4 um2         24,425, 3,780.8 um2
flow's final report: setup SS                -1.2 ps                     +13.9 ps
flow's final report: hold SS / FF            +6.2 / +3.0 ps              +7.2 / +3.2 ps
flat timing: setup func SS                   -1.2 ps                     +12.0 ps
flat timing: hold func SS / FF               +6.2 / -0.4 ps (4)          +7.5 / +2.6 ps
flat timing: hold shift and capture FF       -3.7 ps (16)                +2.6 ps
flat skew: ``clk`` SS / FF                   not run                     92.3 / 79.9 ps
flat skew: phases 0 to 3 at SS               not run                     92.3, 58.2, 61.5, 68.8 ps
SLVT share (own script)                      not run                     10.4 %
===========================================  ==========================  ==========================

Run top_route_15 was not signed off: its setup miss at SS (``u_collector.head[36]`` into
``u_reduce.chain[17]``, after six rounds of useful skew and the trim ECO) stands in the flow's
final report and in flat timing alike, and the flow's final report had equalled sign-off's setup
on run top_route_14 (+10.6 ps). Its flat hold misses sat on the east archive's data registers in
func (4) and on ``in_pixel[0]`` of slice 7 from a pixel port in shift (16). The slice's beat
outputs no longer appear among them.

On run top_route_16 the hold cells took 5.18% of the cell area, so the margin pass at the slices'
edges ran to its end (606 cells) within the budget, and flat timing passed in every mode and
corner. The worst flat hold (+2.6 ps at FF) lies inside a slice, where the slice's own sign-off
reads the same +2.6 ps.

The clock skew through the hierarchy is now 92.3 ps at SS for ``clk`` and for phase 0 (limit
100 ps; 77.4 and 84.7 ps on run top_route_14).

Sign-off of run top_route_16
----------------------------

``signoff run signoff/zfe_top.toml --record`` (11 jobs), after a full run of the slice in the same
clone (``SIGNOFF PASS``, 29 checks): ``slack`` passed (45 items), as did lock, size, structure,
equiv, design, coverage, bench, placement, gatesim, crossings, rtl, power, mutants, grid, macros,
parasitics, electrical, corners, LVS, exceptions, constrained, sdc, IR and routing. ``clocks``
failed on clock slew alone: one buffer of the local tree of the tap beside slice 4 (north band)
stood 65 um from the nine beat delay registers that it drove, and they read 62 to 65 ps at TT
(limit 60 ps). The tree builder had put it there; it stood so from the local-tree step on. The run
was stopped during DRC, since the layout had to change.

Change for run top_route_17
---------------------------

``flow/leaf_split.tcl``, called at the end of ``flow/top_local.tcl``: every register or clock gate
more than 45 um (Manhattan) from the tree buffer that drives it goes behind a buffer of its own,
one for each group of such sinks, at the group's centre. The balance and everything after it then
see the new buffers. On run top_route_16's tree it put in 4 buffers for 14 sinks (with a reach of
40 um, 9 buffers; the marginal ones at 40 to 42 um were left alone). The slice's tree step does the
same since slice_route_10, in a copy of its own (``flow/slice_cts.tcl``).

Run top_route_17
----------------

Run top_route_17 was built in the third clone from run top_route_16's local-tree step with the leaf
split. In the rebuild of the same flow below (release run 4; the log of run top_route_17 was lost)
the split put in four buffers for 14 sinks: 1 archive data register of the east
archive's gate (51 um away), the 9 beat delay registers beside slice 4 (67 um), 2 registers of the
east tap's tree (56 um) and 2 of the west start (47 um). The flow's final report read setup
+10.7 ps at SS and hold +2.9 ps at FF, with 24,748 cells and 3,817.2 um2 of cell area. Its sign-off
run was cut off when the machine was shut down, and every result of that clone was lost with it.

The flow of run top_route_17 (commit 25a58d6) was then built again from an empty ``build/`` in a
fresh clone, the release run ``release_4.rst``. That build gave the same cell count, cell area,
setup at SS and hold at FF in the flow's final report, and sign-off passed every check of the top
but ``record`` (the recorded figures were still those of run top_route_14). Its clock slew at TT
was 56.7 ps on the east archive's data registers (limit 60 ps), and no clock pin was over the
limit. Flat timing passed in every mode and corner (setup +10.7 ps at func SS, hold +2.6 ps at
FF). Flat clock skew missed by 2.1 ps: ``clk`` and phase 0 spread 102.1 ps at SS, set by two late
leaves of the east tap's tree; record ``top_route_18.rst`` gives the cause and the fix.
