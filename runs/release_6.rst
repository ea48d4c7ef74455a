Release run 6: release 1.2 rebuilt twice, and the first ECO of release 1.3 (stopped)
===================================================================================

Release 1.3 is the functional ECO on release 1.2's routed top (LINE_COUNT from the last rise of
CTRL.ENABLE, PEAK held over fill lines; interface specification, Registers). This run was meant to
be its release run. It rebuilt release 1.2's layouts, and its ECO stopped in the patch's detailed
routing, so release 1.3 is not made yet. The run also answers two findings on release 1.2, the
repeatability of the top and a false line in the trim ECO's log.

Clones and builds
-----------------

A fresh clone of commit b1941b6 with an empty ``build/`` (build A) ran
``SIGNOFF_JOBS=8 make signoff`` on cores 0 to 7 from 02:58 UTC. Beside it, the working tree
(build B) ran ``make slice-link NUM_CORES=8`` on cores 7 to 14 from 02:59, from its own empty
``build/``. Both took the files of commit 414fb11 into ``build/release_1.2`` by ``git archive``
and built both levels with them. The two builds ran side by side, so each took longer than a
build alone (top route 3,380 s and hold ECO 3,268 s in each).

.. list-table::
   :header-rows: 1

   * - release 1.2 rebuilt
     - build A
     - build B
   * - slice done
     - 03:25
     - 03:25
   * - top done
     - 05:42
     - 05:42
   * - top after the hold ECO
     - setup -16.2 ps, hold +2.1 ps
     - setup +5.9 ps, hold +2.2 ps
   * - top after the trim ECO
     - setup +3.1 ps (SS), hold +3.3 ps (FF)
     - setup +5.9 ps (SS), hold +3.0 ps (FF)

The slack figures are the flow's own (``top_hold_eco.log``, ``trim_eco.log`` and the final
report of ``top_finish``, extracted parasitics at SS and FF), not sign-off's.

Repeatability of the top
------------------------

``scripts/repeat/compare_builds.py`` compares two builds stage by stage: a netlist as text without
its source attributes (they name the build's folder), a database through its DEF, item by item
(components with master, place and orientation, pins, special nets, nets with their wires). On
builds A and B:

.. code-block:: text

   zfe_slice: every stage equal
   zfe_top synth.v: equal (text without source attributes)
   zfe_top floorplan.odb ... balanced.odb: equal (same bytes)
   zfe_top cts.odb: equal (same bytes)
   zfe_top routed.odb: DIFFERS, the first stage that does
     NETS: 26032 and 26032 items, 0 only in A, 0 only in B, 49 differ

The slice repeats byte for byte up to its final database, detailed routing included. The
top repeats through its clock repair, and its route stage is the first that differs: the global
route and its repair logged the same figures, and the detailed router's first pass counted 2,867
violations at 70% in build B against 2,871 in build A, as release runs 4 and 5 did. From there 49
nets come out with other wires, and the hold ECO, which routes the whole top again, takes the two
layouts further apart (104 hold cells placed elsewhere and 10,472 nets with other wires in
``routed_eco.odb``). The divergence lies inside the router at 8 threads. The top's router spends
1 h 34 min of processor time in its first pass alone, so a single-thread route, which might
repeat, would take several hours a build, and we did not try it.

The closing ECO therefore has to bring any outcome to a stated margin. In release 1.2's flow the
trim ECO does that: it swaps flavors until setup at SS and hold at FF reach +3 ps or no swap
helps, and it brought build A from -16.2 ps to +3.1 ps and build B, already at +5.9 ps, to hold
+3.0 ps. The ECO of release 1.3 runs the same trim as its last timing stage (``eco_trim``, with
the late-leaf step left out because the clock tree is frozen), so its outcome is held to the same
+3 ps goal from whichever rebuild it starts. That the ECO's own router meets this on both
rebuilds is still to be shown (below).

The check was seen to fail on a bad input: with a stitched database in place of the placed one of
build A, it reported the global placement stage as differing (5 components and 3,103 nets apart)
and exited 1.

The trim ECO's late-leaf line
-----------------------------

Release 1.2's trim ECO printed ``late clock leaves: 5 swaps: setup WNS -1133.4 ps`` before its
data trim started from -16.8 ps. Both rebuilds printed it again (-1132.6 ps in build A, -1133.4 ps
in build B). A copy of the stage, stopped after the late-leaf step on build B's
``routed_eco.odb``, read:

.. code-block:: text

   routed after the hold ECO, extracted: setup WNS 5.9 ps, hold WNS 2.2 ps
   late clock leaves: 7 swaps: setup WNS -1133.4 ps, hold WNS 2.2 ps
   worst slack max -1133.4
   probe path: slack 5.932477 at u_step.product_carry[19]$_DFF_P_/D
   probe: worst D pin slack_max 5.932477 at u_step.product_carry[19]$_DFF_P_/D
   probe after sta::delays_invalid: setup WNS 5.9 ps

No path is broken: every path search and every data pin read +5.9 ps, and OpenSTA's worst-slack
figure came back to +5.9 ps once its delays were invalidated. The figure is read in a stale state
after the swaps (and swaps back) of clock buffers. ``flow/top_trim_eco.tcl`` now invalidates the
delays before each log line. On build B's layout the mended stage printed
``late clock leaves: 7 swaps: setup WNS 5.9 ps`` and chose the same 13 swaps as release 1.2's
own script (the swap lists are equal line for line). Release 1.2 is built by its own commit, so
its log keeps the old line.

The ECO in build A
------------------

The plan (``scripts/eco/cone_diff.py``) gave 65 changed endpoints, 3 new registers and 111 cells
to copy. The patch removed 157 cells (103 gates and 2 repair buffers of the old cones and 52 of
release 1.2's hold cells on their old data nets), added 116 and changed the pins of 192 nets.
Its sizing on placement parasitics at SS took the changed endpoints from -45.4 ps to -22.8 ps.
The incremental detailed route then stopped in its third iteration, 30 minutes in:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 40% with 251 violations.
   [ERROR DRT-1231] Pin u_collector.g_slice\[3\].word\[89\]$_DFF_P_/SE does not have access point

That register and its scan-enable net are not part of the patch, and no new cell lies within 3 um
of it (read on build B's ``eco_patched.odb``). The database holds a preferred access point on
each of its pins. Build B's patch stopped at the same pin in the same iteration. The next step of
``make signoff``, the layout pictures, asked for the top's final database and started the patch
again, and the run was stopped at 06:21.

We first gave the routing step a retry (``flow/eco_route.tcl``, commit 5cdb5d0): on DRT-1231
the pin's net lost its wires, the incremental global route ran again and so did the detailed
route. In build A, started again at commit 1e735d3 on cores 0 to 7 from 06:22, the patch stopped
at the same pin in the same iteration, the retry took the net ``group_scan_en_0_tree_0_353228``
(18 pins, 58 guides in the database), and the second route began:

.. code-block:: text

   ECO route, attempt 1: u_collector.g_slice\[3\].word\[89\]$_DFF_P_/SE has no access point; net group_scan_en_0_tree_0_353228 is routed again
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 8446.

Its first pass read 8,446 violations, against 712 in the first route of the same patch, and took
15.6 minutes. The failed route therefore leaves the wiring changed, and a retry in the same
session is no longer an incremental route of the patch. The routing step now names the pin and
its net and fails. Routing the patch past this stop is open (see the last trial below).

The retry itself went on in build A, since that clone still held commit 1e735d3. Its route
ended after nine passes at 293 violations (the untouched start reads 59), and the hold stage
then timed the routed patch on extracted parasitics:

.. code-block:: text

   routed ECO, extracted, SS: setup WNS -60.5 ps, hold WNS -33.8 ps
   routed ECO, extracted, TT: setup WNS 115.9 ps, hold WNS -35.1 ps
   routed ECO, extracted, FF: setup WNS 176.6 ps, hold WNS -39.2 ps
   Patch cells resized for setup: 5
   target pass, round 0: 40 cells, SS: setup WNS -58.4 ps, hold WNS 7.7 ps
   target pass, round 0: 40 cells, FF: setup WNS 176.6 ps, hold WNS 4.2 ps
   Hold cells inserted: 40; hold cells now 194.7 of 3820.1 um2 (5.10%)

Forty hold cells mend hold at every corner. Setup at SS misses on seven endpoints. Six are
LINE_COUNT's bits 26 to 31 (-60.5 ps at bit 31): the counter's increment is a ripple of 17 OR
gates from ``u_filter.line_count[1]``, six of them release 1.2's own cells and eleven copied by
the patch, and the restart's AND and OAI gates come after it, about 64 ps at bit 31. The seventh,
``u_reset_delay.q`` to ``u_collector.event_mismatch`` at -38.2 ps, is outside the patch, and
release 1.2 had it met, so the retry's route moved wires beyond the patch. Sizing the patch's
cells gained 2.1 ps. The increment needs a shorter structure, with a carry of log depth in the
RTL, before the ECO can close at SS; that is a change of ``rtl/zfe_top_filter.sv`` for this
report, not made yet.

The hold stage's own route of those 40 cells on that layout then stopped with 825 connectivity
breaks (``checkConnectivity break``) and 3,142 nets with pins that the route did
not reach, so the layout that the retry left can't be routed further.

A last trial in build B routed the scan-enable net of the first stop with the patch, as a net of
the patch from the start (a copy of the patch stage, not committed). Its route passed the first
two iterations at 693 violations and stopped in the third on another untouched pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_reduce.chain\[29\]$_DFF_P_/D does not have access point
   ECO route: u_reduce.chain\[29\]$_DFF_P_/D has no access point, on net u_reduce.chain\[10\], which the ECO did not change

So the stop is not tied to one net: in its third iteration the incremental route takes up nets
that the patch did not change and stops on a pin of one of them that it finds without an access
point. Naming nets one by one costs 30 minutes a trial, and the cause lies in how the router takes
up the untouched wiring.

Release bars of the slice
-------------------------

The slice does not change in release 1.3. ``signoff run signoff/zfe_slice.toml --release -j 3``
ran in build A at commit 32f08b8 on the rebuilt slice from 05:57 to 06:57 UTC: ``SIGNOFF PASS``,
29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable), among them DRC,
LVS, ``slack``, the gate-level runs (20 of 20) and mutants at the release bar with the archive
survivor explained under Mutants in the README.

Not run
-------

Nothing of release 1.3 was signed off: the top's ECO has no finished layout, so there is no
final database, sign-off run, flat timing, skew, IR drop, hold share or chain description of
release 1.3, and the ``[frozen]`` check has not run on a finished ECO. ``signoff run
signoff/zfe_slice.toml --release`` ran in build A on release 1.2's rebuilt slice (above).
