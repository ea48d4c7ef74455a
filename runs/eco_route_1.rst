ECO route 1: why the ECO's route leaves spacing faults that sign-off finds
==========================================================================

Release run 7 (``release_7.rst``) failed sign-off's ``routing`` and ``drc`` checks on the top:
91 spacing violations beside the patch, mostly corner spacing on M2 and M3 and end-of-line
keep-out, each with a net that the ECO routed, while the ECO's own router had counted none. This
record gives the trials that looked for the cause in the working build, on 2026-12-28 and 29
(UTC). The working build is a second rebuild of release 1.2's top from commit 414fb11 (the dev
build of ``release_7.rst``); its patch routes 408 nets (212 without wires and 196 whose M1 or M2
wire ran over a new cell) and holds the other 27,274. The trials are openroad sessions on 7 or 8
threads; the checker is OpenROAD's ``drt::check_drc`` over a box given in the text, and
"markers" are the lines of its report. None of the trials' databases is kept.

The checker agrees with sign-off
--------------------------------

On release run 7's saved ``eco_routed.odb`` the checker counts 103 markers in the east region
(x 1,020 to 1,060 um, y 60 to 140 um): 77 corner spacings, 16 end-of-line keep-outs, 3
end-of-line spacings, 3 metal spacings, 1 minimum width and 3 rectangle-only. On the final top of
the rebuilt release 1.2, whose sign-off passes, it counts 34 in the same box, each naming only
nets of release 1.2. Sign-off's ``routing`` check counted 91 on release run 7's final top. So a
marker that names a net the ECO routed stands for a fault that sign-off finds, and the checker
takes 23 to 34 s over the ECO's region, against 54 minutes for sign-off's check of the top.

The router does not apply the corner spacing rule against a held net
--------------------------------------------------------------------

The ECO route holds every untouched net as special wiring, a fixed shape of that net, and routes
the rest (``flow/eco_route.tcl``).

* Same database, two sessions: checked as saved, 77 corner spacings in the box; with the second
  net of each marker (73 nets) made special as the route holds them, 22. The special copies
  themselves then gave 83 end-of-line keep-outs, 16 end-of-line spacings and 24 metal spacings,
  where the segments of a copied wire meet.
* Checked in the patch's own session right after the route, the checker counted 4 markers in the
  ECO's region (1,023.9 to 1,060.6 um by 65.1 to 144.6 um); in a new session on the saved database,
  139, 117 of them naming a routed net. In the routing session the checker works from the
  router's data, in which the held nets are special wiring.
* Holding the router's patches (minimum-area rectangles) too, which the held copy had left out
  (``eco_wire_patches``: 35,908 patches on 27,274 held nets; on 3,001 sampled nets, 5,828 of
  5,834 patches touch a shape of their net on their layer, and the other 6 extend a patch that
  does): the router again ended with 0 violations, and the checker in a new session counted 116
  markers, 94 naming a routed net. The patches account for part of the faults, not most.
* The route of release run 7's saved database with no net held (all wires regular, 8 threads):
  the router's first pass counted 68 violations over the top (56 M2 metal spacings, 1 corner
  spacing) in 11 minutes 45 s, its second 67; it was stopped in the third. A router that starts
  from routed wires does not look at them again where it routes nothing.

So the route's approach of holding nets as special wiring is blind to the corner spacing rule
(and to part of the end-of-line rules) between the new wires and the held ones.

Routing the faults again
------------------------

* The markers' nets (both nets of each, 177 nets) routed again in the same session as the patch:
  the router stopped with DRT-0218 (guide not connected to the design) on net7965, a held net
  whose guides are those of release 1.2's route, with and without an incremental global route
  around it; with guides drawn round each net's old wire, it stopped the same way, since a second
  route in one session works from the first one's data.
* The same in a session of its own, with guides round the old wires: the router's first pass
  counted 995 violations (1,103 with the patches held), its second 85 (77), and its third stopped
  with DRT-1231, a pin without access point: ``u_collector.g_slice[3].word[89]$_DFF_P_/SE``, on
  the held net ``group_scan_en_0_tree_0_353228``, at x 522.6 um, y 193.9 um, half the top away
  from the patch. This is the pin on which release run 6's ECO stopped.
* From the saved patch with the patches held, in a session of its own, only the markers' nets
  that the ECO had routed (78) routed again, every other net held as in the stage, with the guides
  of the patch's global route: 699 violations in the first pass, 89 in the second, DRT-1231 on the
  same pin in the third. The stage's own route, from the same placement, had passed 220
  violations in its first pass and ended with none.
* The patch with no net held (nets over new cells released as in the stage): 1,192 violations in
  the first pass, 161 in the second, DRT-1231 on the same pin in the third.
* The patch with the untouched nets regular, wires attached and guides removed for the route:
  1,391, 163, DRT-1231 on the same pin, 2,026 s; no untouched net's wire had changed.

Every route after the patch's first one stops on that pin, whether it holds the neighbours or
not, and the route that holds them cannot see the corner spacings. A fresh ``pin_access`` on the
patched top gives that pin one preferred access point, as release 1.2's route had; so the cause of
DRT-1231 on a pin that no trial touched is open.

What the flow does now
----------------------

* The held copy of a net includes its patches (``eco_wire_patches`` in ``flow/eco_route.tcl``).
* Each stage writes the nets that it routed (``eco_routed_nets.txt``, ``eco_hold_nets.txt``), and
  a session of its own (``flow/eco_route_check.tcl``) runs the checker over their region and fails
  on any marker that names one of them. On the working build's patch it fails with 94 markers.
  ``make eco-route-bad`` shows it failing on a marker, on a report line that it cannot read and
  on a missing report.

The ECO therefore stops after the patch's route until a route is found that the checker passes.
