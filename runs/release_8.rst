Release run 8: the functional ECO of release 1.3 with the route of record eco_route_2
=====================================================================================

Release run 7 (``release_7.rst``) failed the top's ``routing``, ``drc`` and ``record`` checks on
the ECO's spacing faults. Record ``eco_route_2.rst`` gives the trials behind the new route. This
run is the first of that route on the release clone.

Clone and build
---------------

The clone of release run 7 (made at commit a3edaaf with an empty ``build/``, a link to a folder
under ``/var/cache``; release 1.2's layouts built there from commit 414fb11 on 2026-12-28) was
fast-forwarded to commit 6f8e8fb, and ``make signoff`` (``scripts/signoff.sh``, 8 jobs, not
pinned) started there at 05:00 UTC on 2026-12-29. Make redoes a stage when its inputs' content
changes: release 1.2's layouts stood as built, and the ECO's stages ran from the patch on. (A
start at 03:55 UTC at commit 3bdf741 had stopped on the checker's 11 markers after the patch's
route, with the wide-wire rule then taken off the kept nets; its layout picture step then started
the patch again, and it was stopped by hand. Commit 2337c07 keeps the picture step from doing so.)

The ECO's route
---------------

Times are make's ``times.log`` of the clone.

``eco_patch`` (2,125 s)
   125 cells copied from the new netlist and 4 registers, 165 cells removed, 205 nets whose pins
   changed, as in release run 7. The route: 402 nets without wires (190 of them with wires over a
   new cell), and the nets of the two router stops (``group_scan_en_0_tree_0_353228`` and
   ``u_reduce.chain[10]``), 404 in all, with 27,278 routed nets kept and the wide-wire rule at the
   layers' own spacing. The router ran 18 iterations (1,159, 85, 54, then 3 for seven
   iterations, 21, 7, 6, 6, 3, 2, 2, 0) and changed the wires of 241 kept nets. No DRT-1231.

``eco_route_check`` and ``eco_reroute`` on ``eco_routed``
   =======  ===============================  =====================================================
   round    checker (markers, with a routed  second route
            or changed net)
   =======  ===============================  =====================================================
   0        59, 10 (95 s)                    6 nets (``_02557_``, ``_02966_``, ``_14247_``,
                                             ``net3469``, ``net5482``, ``net7964``), 8
                                             obstructions; 26, 13, 17, 0 violations; 9 kept nets
                                             changed (1,463 s)
   1        50, 1 (105 s): corner spacing    ``_09747_`` and ``net5708``, 1 obstruction; 18, 2,
            on M3, ``_09747_``, ``net5708``  2, 0 violations; 1 kept net changed (1,209 s)
   2        49, 0 (84 s)                     passed
   =======  ===============================  =====================================================

   Round 0's 10 markers: ``net3469`` on M2 and ``net7964`` on M3, each a metal spacing and three
   end-of-line keep-outs of the net with itself; corner spacings on M3 of ``_14247_`` with
   ``net5482`` (as on the working build) and of ``_02557_`` with ``_02966_``.

``eco_extract`` (38 s) and ``eco_hold``
   15 hold cells (release run 7 had 20) took every corner to its hold target (SS +5.0 ps, TT +6.6 ps, FF +3.1 ps; setup
   SS +9.9 ps in the stage's timing); hold cells are 5.06% of the cell area. The route of their
   nets: 123, 2, 1, 0 violations, 1 kept net changed. The checker then found 54 markers, 5 with a
   routed net: ``net7964`` again (a metal spacing and three end-of-line keep-outs with itself on
   M3) and a corner spacing on M3 of ``_00562_`` with ``eco_net_19_Y``. The second route of these
   3 nets with 4 obstructions: 8, 4, 4, 0 violations, 5 kept nets changed (1,157 s); the checker
   then found 49 markers, none with a routed or changed net (68 s).

``eco_trim`` (112 s)
   on the extracted hold stage's layout: setup +10.0 ps at SS and hold +3.1 ps at FF in the
   stage's timing, above the +3 ps goal; no swap.

``final`` (157 s) and the views
   fill, the hand-off files, extracted timing, the GDS with the slices, and the top's abstract and
   timing views, one corner a session. ECO to the last view ran from 05:00 to about 07:23 UTC.

Sign-off
--------

Not run in this session. The session's time ended its work at about 07:50 UTC, and the top's
sign-off takes about 95 minutes at 8 jobs (release run 7), so ``make signoff`` was stopped after
its layout steps; its sign-off steps and ``signoff run --release`` on each level are the next
runs on this clone, whose ``build/`` keeps the layouts of this run. No figure of sign-off is
given for release 1.3's top from this run: the stages' own timing above is the flow's, and the
checker's count is the flow's own check of the route, not sign-off's ``routing`` check.
