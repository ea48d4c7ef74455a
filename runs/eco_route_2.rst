ECO route 2: a route of the ECO that the checker passes
========================================================

Record ``eco_route_1.rst`` found why release run 7's top failed sign-off's ``routing`` check: the
ECO's route held every untouched net as special wiring, and neither the router nor its checker
applies the corner spacing rule against special wiring. Every route that let the router see the
neighbours as regular nets had stopped in its third iteration with DRT-1231 (a pin without access
point) on ``u_collector.g_slice[3].word[89]$_DFF_P_/SE``. This record gives the trials of
2026-12-29 (UTC) on the working build (the second rebuild of release 1.2, ``eco_route_1.rst``) that
led to the route of commit 3bdf741. Each trial is an openroad session on 7 threads from the
working build's ``eco_patched.odb`` (the patch, before its route), with the nets without wires,
the nets whose M1 or M2 wire runs over a new cell, and the trial's further nets released, and no
net held; the router's count per iteration is the ``Number of violations`` line of its log. None
of the trials' databases is kept.

The stopping pin's access point did not change
----------------------------------------------

The router's pin access is built afresh for the ECO (``eco_clear_access``). A session that read
each pin's preferred access points from the patched database (the start's, written by release
1.2's route), cleared them and ran ``pin_access`` found 6 of the 77,344 pins of signal nets with a
preferred access point that the fresh one lacks, all on cells beside the patch. The stopping pin
is not among them: its preferred access point is (225, 45) nm on M1 before and after. So the
cause of DRT-1231 is not a changed access point; it was not found.

Routing the stopping pins' nets
-------------------------------

Sign-off's notes on closing say that such a stop goes away when the nets of the stopping pins are
routed again too. So:

=====  =========================================  ============================================
trial  further nets released                      outcome
=====  =========================================  ============================================
A      the net of ``...word[89]$_DFF_P_/SE``      1,241 and 144 violations, then DRT-1231 at
       (``group_scan_en_0_tree_0_353228``)        ``u_reduce.chain[29]$_DFF_P_/D`` in the third
                                                  iteration (2,153 s), the pin on which release
                                                  run 6's second trial had stopped
B      both pins' nets (the second is             no stop: 1,242, 163, 111, 49, then 34 in
       ``u_reduce.chain[10]``)                    iterations 4 to 10, 88 in the 11th, and down to
                                                  11 in iterations 21 and 22; stopped by hand
D      as B, with the router's report written     as B up to the sixth iteration; stopped by hand
       after each iteration
=====  =========================================  ============================================

The 34 violations that the router could not clear
-------------------------------------------------

Trial D's reports of iterations 4 and 5 list the same 34 violations, all metal spacing on M2.
Each names one of the 22 nets of the top's wide-wire rule (``wide_wire``, twice the width on M2
and M3 and three times on M4 to M7, twice the spacing; ``flow/top_route.tcl``), against a supply
rail (24), a register's pin shape or another net. None of these 22 nets was changed or released by
the ECO: they are release 1.2's clock tree nets in the east region and the nets that cross a
slice's height, at the top and bottom rows (y 10.8 and 192.8 um). The router's checker in a
session of its own over the whole die of the rebuilt release 1.2 top (589 s) counts 74 markers,
none within 1 um of these 34, and release 1.2's sign-off passes. So the router read the kept wide
nets' wires against the rule's double spacing, which their own route had not had to meet at those
points, and could not clear them without moving those nets.

The route now lets the kept nets leave the rule for the route and gives it back to them after.

=====  =========================================  ============================================
trial  the wide-wire rule for the route           outcome
=====  =========================================  ============================================
E      taken off the 22 kept nets, given back     1,175, 98, 44, 0 violations (1,375 s); the
       after                                      wires of 50 kept nets changed, all 22 wide
                                                  nets among them
F      widths kept, spacing at the layer's own    1,182, 109, 59, 3, 0 violations (2,014 s,
       (M2 and M3 18 nm for 36, M4 and M5 24 for  beside another trial); the wires of 38 kept
       48, M6 and M7 32 for 64), given back after nets changed, the 22 wide nets among them
=====  =========================================  ============================================

In F the 22 wide nets keep their wires' entry counts and read 3 to 5% longer (``net4808`` 96 to
101, ``net7850`` 70 to 74, in the database's length units), where nets that the router routed
anew gain entries (``_00838_`` 52 to 79). So the router rewrote the wide nets' wires without
taking them another way; why the length grows was not looked into. Each net whose wire changed
is listed and checked with the routed nets. F is the route of commit 7e0dd67.

The checker after the route
---------------------------

The checker in a session of its own over the routed and changed nets' guides (x 242.4 to 1,060.6
um, y 9.3 to 195.9 um; 131 s and 181 s) found 60 markers on E and on F, 2 of them with a net
that the route routed or changed, the same 2 on both:

- a corner spacing on M3 between ``net5482`` (whose pins the ECO changed) and ``_14247_`` (kept)
  at x 1,027.422 um, y 89.033 um, 18 nm apart in x and 2 nm in y (the rule asks 20 nm);
- a corner spacing on M2 between ``net3469`` (changed by the route) and ``_09138_`` at x
  1,047.335 um, y 89.766 um.

Neither is among the 74 markers that the checker finds over the whole die of the rebuilt release
1.2 top. The router had ended with no violation on both.

A second route of the markers' nets
-----------------------------------

Trial R read E's routed database in a session of its own, took the wires off both nets of each
marker (4 nets) and routed them again with the wide-wire rule as in F: 25 violations in its first
iteration, none in its second. The checker then found 59 markers, 1 with a routed net: the corner
spacing of ``net5482`` and ``_14247_``, at the same place; both nets had come out in the same
shapes (the M3 wires at x 1,027.404 to 1,027.422 um and 1,027.440 to 1,027.458 um, the via from M2
to M3 of ``_14247_`` ending at y 89.033 um and the via from M3 to M4 of ``net5482`` starting at y
89.035 um). Why the router does not count that corner was not found.

Trial R2 read R's database, took the wires off those two nets, and put a routing obstruction on
M3 over the marker's box grown by 36 nm (twice M3's minimum spacing) for the route, removed after
it: 3, 2, 2 and 0 violations in four iterations. The checker then found 58 markers, none with a
routed net (110 s).

The route of commit 7e0dd67
---------------------------

``flow/eco_route.tcl`` and ``flow/eco_reroute.tcl``, run by make (``run_route_stage`` and
``check_route`` in the Makefile):

- no net is held; the nets without wires, the nets whose M1 or M2 wire runs over a new or resized
  cell, and the nets of the pins of ``flow/eco_route_stops.txt`` are routed, with the wide-wire
  rule's spacing at each layer's own for the route;
- a stop on DRT-1231 at another pin adds it to the stage's list in the build folder, and make runs
  the stage again (at most four runs);
- the nets whose wires the router changed are listed and checked with the routed ones;
- the checker runs in a session of its own; on a marker with a routed or changed net, both nets
  of each marker are routed again in a session of their own with each marker's box, grown by twice
  its layer's spacing, as an obstruction for that route, and the checker runs again (at most two
  such routes);
- ``make eco-route-bad``: 9 cases (the router's count above 0, no count, a routed net without a
  wire, a kept net's wire removed, a stop, a stop again at a released pin, a checker marker, an
  unreadable checker line, no checker report), each caught by the route's own error on the working
  build's patch (commit 3bdf741 for the first six, rerun for the checker's cases and the stop after
  commit 7e0dd67).

Release run 8 (``release_8.rst``) is the first run of this route on the release clone.

Not done
--------

- The cause of DRT-1231 at the two pins, and why the router does not count the corner spacings
  that the checker finds in a session of its own, were not found.
- Trial F's route and R2's second route were made in separate sessions from different starts (F
  from the patch, R2 from E's route); the flow's full sequence (route, check, second route,
  check) ran first in release run 8.
