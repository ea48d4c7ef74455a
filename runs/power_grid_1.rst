Power grid 1: IR script against sign-off, denser grids and the top's bumps
=============================================================================

Our IR script read 1.78% on the routed slice of run slice_route_6 at 51.6 mW, while sign-off read
0.39% at 47.1 mW. Per unit of current that is 3.7 times apart, and 1.9 times on the top of run
top_route_1. Both scripts use OpenROAD's solver, so we ran ours with sign-off's instance powers,
its supply and its feed until the two agreed, one difference at a time.

Cause
-----

The layer resistances were not the cause. The platform's ``setRC.tcl`` values for M1 to M7 are
the kit's resistance per square times the minimum width, and the solver read the same network
either way. Only M8 and M9 differed (0.336 and 0.356 against the kit's 0.401 ohm per square).

The cause was the session. Our script computed the power with the Liberty, the parasitics and the
activity loaded, and then ran the solver in the same session. There the solver did not keep to
the instance powers it was given: with sign-off's powers it still read 5.59 mV where sign-off
reads 2.59 mV, and it read the same 5.59 mV whether the SRAMs counted 3 mW or 6 mW each. Run on
the database alone, with the same powers and feed, it reads sign-off's figures to the digit::

    ir drop zfe_slice func VDD: PASS, 2.59 mV (0.370% of 0.70 V, ...)      sign-off 2.59e-03 V
    ir drop zfe_slice func VSS: PASS, 2.70 mV (0.385% of 0.70 V, ...)      sign-off 2.70e-03 V
    ir drop zfe_top func VDD: FAIL, 21.90 mV (3.128% of 0.70 V, ...)       sign-off 21.9 mV
    ir drop zfe_top func VSS: FAIL, 27.59 mV (3.942% of 0.70 V, ...)       sign-off 27.6 mV

The rest of the gap is in the inputs, not in the model. Our script takes the slow corner and the
cells at 1.25 times a vectorless peak (29.1 mW of cells in func), sign-off the typical corner and
the workload (10.6 mW of cells). Sign-off counts each SRAM at 6.1 mW, its Liberty's 3.1 mW plus the
3 mW of ``macro_mw`` in the slice's limits, where the Liberty's figure was taken to be unusable.
And our script feeds a slice only where the top's M7 straps cross its M6 pins, while sign-off
holds every pin at the supply over its whole length.

Fix
---

``scripts/targets/ir_drop.tcl`` now writes the instance powers to a table and runs the solver in a
session of its own (``scripts/targets/ir_solve.tcl``) on the database alone, with the kit's
resistances for every layer. It counts the drop as a share of 0.63 V, the supply of the slow
corner whose currents it uses, instead of 0.7 V. For the slice it takes the top's M7 straps from
the top's settings. For the top it reads the feed points from ``power.sources`` in the top's
sign-off configuration, which ``scripts/power/bump_sources.tcl`` writes from the built grid, so
both tools feed the same points, and it fails on a point that is not on an M9 strap of its rail.
``FEED=pins``, ``POWER_FILE``, ``SUPPLY`` and ``SCALE`` reproduce sign-off's setting for a
correlation run.

At equal instance powers our script reads 12% above sign-off with M7 straps every 10.8 um, from
the feed alone (2.89 against 2.59 mV), and we take that feed as the closer model.

The slice then still missed 1% in func (6.91 mV, 1.10% of 0.63 V), with the drop in the M1 and M2
rails and the M2 to M5 via stacks, densest near the clock buffers between the SRAM rows. The M5
straps now stand at 2.7 um per rail instead of 5.4, and the top's M7 straps at 2.7 um per rail
instead of 10.8. At the top, M8 and M9 are now 1.6 um straps at 6.25 um per rail in place of
1.6 um at 25 and 50 um, the bumps form a 21 by 4 checkerboard of 25 um pads, and the M5 straps of
the bands stand at 2.7 um.

Results
-------

The slice was taken through the flow again with the new grid (run slice_grid_1, on the netlist
and four scan chains of slice_route_6, so the grid is the only change). Detailed routing ended
with no violations, and the flow's own timing report read setup +23.6 ps (SS) and hold +16.8 ps
(SS) and +4.0 ps (FF). Sign-off timing was not run on it. The top could not be placed in this
work copy (a crash in timing-driven buffering during global placement, which the unchanged grid
gives too), so its new grid was put on the cells and parasitics of top_route_1 in place of the
old one.
All figures are our script at 1.25 times the peak, SS, as a share of 0.63 V, unless marked.

=============================================  =====================  =====================
figure                                         before                 after
=============================================  =====================  =====================
slice func, VDD / VSS                          6.91 / 6.34 mV         3.55 / 3.08 mV
                                               1.10 / 1.01 %          0.56 / 0.49 %
slice shift, VDD / VSS                         0.97 / 0.89 mV         0.55 / 0.56 mV
slice, sign-off ``ir`` (47.1 mW, 0.7 V)        0.37 / 0.39 %          0.24 / 0.18 %
top func, VDD / VSS                            26.68 / 31.82 mV (1)   10.36 / 9.32 mV
                                               4.23 / 5.05 %          1.64 / 1.48 %
top shift, VDD / VSS                           (not run)              4.73 / 4.95 mV
                                                                      0.75 / 0.79 %
=============================================  =====================  =====================

(1) Every M9 strap held at the supply, since the old grid's M9 straps do not reach the new bumps.
The same feed on the new grid gives 6.24 / 5.57 mV, so the bumps' spreading costs about 4 mV.

"Before" for the slice is slice_route_6 under the corrected script with its M7 feed at 10.8 um
(the old script read 12.43 / 11.40 mV). With the new M7 feed alone it read 5.70 / 5.49 mV. At
the top, the first new grid kept the bands' M5 straps at 5.4 um and read 16.96 / 12.93 mV in
func, worst at a clump of phase 0 delay buffers in the north band at (840, 193), which is still
the worst cell after the change. The slices' worst point is 9.3 mV (1.48 %).

Sign-off ``ir`` on slice_grid_1 (``signoff run signoff/zfe_slice.toml --only ir``)::

    PASS  ir           2 of 2 items passed, 326 s
            note: static, with ideal supplies: VDD over its 33 pin shapes on M6; VSS over its 33 pin shapes on M6

Not checked
-----------

Sign-off ``ir`` was not run on the top with the new grid and its bump sources: that needs the top
placed and routed on it. How sign-off sizes the box at a feed point was not seen, so its top
figure may differ from ours by the pad model. The top's grid was not run through the deck. In the
top's bands the M5 straps now stand every 2.7 um, and a strap can fall on the column of a slice's
M5 pin, where the route from the edge pin must then leave M5. The bad-input runs of the changed
checks are listed in the notes for the target-check record.
