ECO route 3: the wide-wire rule's spacing after the ECO's routes
================================================================

Release run 8 (``release_8.rst``) took the ECO with the route of record ``eco_route_2.rst`` to GDS
and views, with no marker of the router's checker on a net that the ECO routed. This record gives
its sign-off and the cause of its faults, found on 2026-12-29 (UTC) on the release clone's
databases, and the repair stage of commit 11fb574 and the one after it (``flow/eco_wide.tcl``,
``scripts/eco/wide_check.py``).

Sign-off of release run 8's top
-------------------------------

``make signoff`` on the release clone (``scripts/signoff.sh``, 8 jobs; the layout steps found
their stages up to date) ran the top's sign-off from 14:31 to 16:05 UTC (5,660 s):
``SIGNOFF FAIL``, 28 checks passed (``frozen``, ``slack``, ``clocks``, ``electrical``, IR drop,
equivalence, the gate-level runs, mutants and ``record`` among them) and three failed:

``lvs``
   3 shorts in the GDS: ``_01153_``, ``_01323_`` and ``_02639_`` to
   ``clknet_1_0_0_u_archive_east.data_clk``; ``_01674_`` to ``clknet_leaf_9_u_archive_east.data_clk``;
   ``_04490_`` to ``clknet_1_1_0_u_archive_east.data_clk`` and on to
   ``clknet_leaf_5_clock_core_tap_east_net``.
``routing``
   43 violations (``routing/violations.txt``): 13 shorts on M4 and M5, metal spacings on M2 (9),
   M3 (12), M4 (5) and M5 (2), and end-of-line keep-outs on M2 and M4. Every one has a net of the
   wide-wire rule on one side: ``clknet_1_0_0_u_archive_east.data_clk``,
   ``clknet_1_1_0_u_archive_east.data_clk``, ``clknet_leaf_9_u_archive_east.data_clk``,
   ``clknet_leaf_16_clock_core_tap_east_net``, ``net4878`` or ``net7867``. The check notes that
   nets with a non-default rule were held to the LEF's spacing, not to that rule's.
``drc``
   on 450 of the die's 2,247 windows: M2.S.1 (4), M3.S.1 (3), M4.AUX.3 (16) and M5.AUX.3 (6, "may
   not bend": two abutting wires drawn as one bent shape), all at the same places.

The slice's sign-off in the same run passed (``SIGNOFF PASS``, 29 checks), and so did its
``signoff run --release`` (15:16 to 15:53 UTC, 29 checks).

``record`` passed because the clone's ``runs/signoff.csv`` had taken the ECO's 1,054 excepted
endpoints before the check ran: ``signoff run signoff/zfe_top.toml --record --only exceptions``
on the same layout (14:33 to 15:19 UTC) renewed the three figures of ``exceptions``
(``exceptions`` 11, ``excepted_endpoints`` 1,054, ``max_delays_ns`` 0.909); only
``excepted_endpoints`` changed. The two endpoints come with the ECO's new registers (record
``release_7.rst``) and depend on the netlist and constraints only.

Cause
-----

The wide-wire rule (``flow/top_route.tcl``) draws M2 and M3 at 36 nm (twice the minimum) and M4
to M7 at three times the minimum (72 nm on M4 and M5, 96 nm on M6 and M7), with double spacing.
The technology LEF asks 72 nm of spacing to a wire over 24 nm wide on M4 and M5 and over 32 nm on
M6 and M7 (their spacing tables), and no layer's width table (``LEF58_WIDTHTABLE``) holds a width
of the rule.

``scripts/eco/wide_check.py`` reads a DEF as the GDS is made from it: each segment of a net of the
rule at the rule's width (a ``TAPER`` path at the layer's), points without an extension extended
by half the width, the technology LEF's vias and the ``RECT`` patches, and checks every other signal
net's shapes against the wide segments at the spacing that the table asks. Its figures:

==========================================  =====================================================
DEF                                         outcome
==========================================  =====================================================
release 1.2's rebuilt top (the ECO's        279 wide segments, no shape too close, no lost taper
start, ``release_1.2/.../final.def``)       (exit 0)
release run 8's final top                   72 shapes closer than the spacing needed, on 24 nets
                                            (every signal net of sign-off's violations); 22 nets
                                            of the rule with paths that the start drew tapered
                                            and the layout draws at the rule's width (exit 1)
==========================================  =====================================================

So the full route of release 1.2 leaves every wire the table's spacing from a wide one, and the
ECO's routes do not. Two causes, read from the DEFs:

- The ECO's router models a kept wire of the rule at the layer's own width. The new wires lie at
  the layer's minimum spacing from that model: on M4 and M5 at 24 nm from the model's edge, which
  is the drawn edge of the 72 nm wire (the shorts: ``_01674_``'s M5 at x = 1,051.260 um beside
  ``clknet_leaf_9``'s M5 jog at 1,051.212 um), and on M3 9 nm from the drawn edge. The ECO's route
  takes the rule to the layer's spacing (record ``eco_route_2``); with the rule's double spacing
  the new wires would have lain 24 nm from the drawn M4 edge, still short of the table's 72.
- The start gives a wire of the rule its last short pieces at a pin at the layer's width
  (``TAPER``, a path without the rule in the database). Where the ECO's router wrote a kept net
  of the rule again, with the same shapes, those paths came back with the rule: 36 nm wide on M2
  where they had been 18 nm, 9 nm from a neighbour (``net4878``'s stub at (641.007, 10.881) um
  beside ``net5075``) and too close to the cells' M2 shapes (the ``inst:`` violations of
  ``clknet_leaf_16`` and ``clknet_leaf_9``). All 22 nets of the rule lost tapers so.

The router's checker, in a session of its own, found none of this: it reads the wires of the rule
as the router does.

The repair stage
----------------

``flow/eco_wide.tcl`` runs after the hold stage (``eco_hold``) as make's ``eco_wide``:

1. the DEF of the database is written and checked (``wide_check.py --start`` with the start's
   DEF);
2. on a fault, each net of the rule is written again path by path from the check's list, with the
   tapers of the start's equal paths (a path is equal when its layer, points, extensions and via or
   patch are); then both nets of each fault are routed again, the wide one too, since the router
   keeps the table's spacing to a wire of the rule that it routes itself (release 1.2's full route
   has no fault) and not to one that it reads. Beside the wide segments of the rule's nets that
   are not routed again, on M4 to M7 where no kept wire lies within the spacing, a 20 nm
   obstruction marks the drawn wire's spacing for that route: its outer edge lies the table's
   spacing less the layer's minimum from the drawn edge, so a wire that keeps the minimum spacing
   to it keeps the table's to the wire, and its inner edge lies at least the layer's minimum from
   the router's model of the wire. M3 keeps the rule's double spacing in that route (27 nm from the
   drawn edge), and M2 takes the layer's, with a strip beside a wide M2 segment only where the
   check found a fault;
3. the check runs again, at most two repairs; then the router's checker (make's
   ``check_route``), and the check once more.

The check's own figures above show it failing on a bad input (release run 8's final DEF) and
passing on the start. It does not read the cells' shapes: a wide wire too close to a cell's M2
shape is left to the router's checker and to sign-off (the two such faults of release run 8 came
from lost tapers).

Trial on release run 8's hold-stage database
--------------------------------------------

Two runs of the repair on release run 8's hold-stage database (``eco_hold.odb``), 2026-12-29:

``make`` on the release clone at commit 11fb574 (8 threads; eco_wide, its checks and the router's checker)
   The commit routed only the nets beside the wide wires, with strips beside every wide segment.

   ==========================================  ==================================================
   step                                        outcome
   ==========================================  ==================================================
   check 0                                     72 shapes on 24 nets; 22 nets with lost tapers
   repair 1 (3,684 s)                          22 nets tapered again; 24 nets routed beside 208
                                               strips: 178 violations after the first iteration,
                                               26 for many iterations, 0 after the 32nd; the
                                               router changed the wires of 954 other nets
   check 1                                     no shape too close; 22 nets with lost tapers (the
                                               router had written every net of the rule again)
   repair 2 (3 s)                              tapers only
   check 2                                     passes
   router's checker                            4 markers with a net of the stage (a corner
                                               spacing on M3, three minimum areas on the M3 and
                                               M4 of ``clknet_leaf_9`` and ``clknet_leaf_16``);
                                               second route (1,804 s): 5 markers on ``_06828_``
                                               (M4 spacing and end of line); second route again
                                               (1,505 s): passes
   last check                                  fails: 8 shapes on 2 nets (``_06828_`` and
                                               ``group_scan_en_0_tree_0_2463439``, 9 nm from
                                               ``clknet_leaf_9`` on M2 and M3) and 22 nets with
                                               lost tapers, both from the checker's second
                                               routes (``flow/eco_reroute.tcl``), which take the
                                               rule to the layer's spacing on every layer and
                                               write the rule's nets again
   ==========================================  ==================================================

   So the stage as committed fails, and make stops before the trim stage. The ECO's layout of
   release run 8 stands as it was in the clone's ``build/``.

A trial in a scratch copy of the flow (6 threads), both nets of each fault routed (the commit after 11fb574)
   Check 0 as above; repair 1 (2,409 s): 22 nets tapered again, 28 nets routed (the 24 and the 4
   clock nets of the rule that they faulted against: ``clknet_1_0_0`` and ``clknet_1_1_0`` of
   ``u_archive_east.data_clk``, ``clknet_leaf_9_u_archive_east.data_clk`` and
   ``clknet_leaf_16_clock_core_tap_east_net``) beside 8 strips; 0 violations at the end, 81 other
   nets changed. Check 1: no shape too close to a wide wire, 18 nets with lost tapers, which the
   next repair gives back without a route. The router's checker on that database (a session of
   its own, 8 threads) found 50 markers, none with a net that the ECO or the repair routed or
   changed. The trial did not go on to the taper repair, the trim stage or sign-off.

What stays open
---------------

- The second routes of the router's checker (``flow/eco_reroute.tcl``) and the ECO's own routes
  take the rule to the layer's spacing and lose the tapers; the order of the stages has to end on
  a route that keeps the rule (or on this repair) and on a taper repair. Not done.
- Why the router models a kept wire of the rule at the layer's width (the width tables, or its
  reading of a wire's rule) was not read in its source.
- The top of release 1.3 is not signed off; the layout of release run 8 fails sign-off's
  ``lvs``, ``routing`` and ``drc`` on the faults above.
