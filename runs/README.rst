Runs
====

``runs.csv`` lists every run that reached a stage worth recording, one line each. Timing figures
of placed runs are at the slow corner (SS, 0.63 V, 100 C) with 5 % derates and ideal clocks, on
placement parasitics. Routed runs (``slice_route_*``, ``top_route_*``) give sign-off's worst setup
and hold over every mode and corner with extracted parasitics (the TNS column is sign-off's total
over the failing setup endpoints), its router violations as the DRC count and the global router's
overflow. ``cell_area_um2`` and ``placed_cells`` leave out taps and end caps, as
sign-off counts them; ``utilization_pct`` counts cells, taps and macros over the core. The top's
placed figures rest on the slice's abstract and timing model, which came from the placed slice
until run slice_route_6 and from the routed slice since, and the SRAM has only a typical view, so
every figure that involves an SRAM pin is an estimate. The ``.rst`` files record the runs that decided something.

The pictures show the placed levels as ``make pictures`` draws them: SRAMs and slices red, flops
dark blue, other logic blue, buffers teal, supply straps pale (M5 green, M6 yellow, M7 violet).

* ``zfe_slice_placed.png``: the slice, plane 0 SRAMs mirrored at the west edge, planes 1 and 2
  facing west, the logic of planes 0 and 1 between the first two columns and the rest between
  the last two.
* ``zfe_top_placed.png``: the top, eight slices in a row, the shared logic at the east end.
* ``zfe_slice_routed.png``: the routed slice of run slice_route_10, fill and taps in grey.
* ``zfe_top_routed.png``: the routed top of run top_route_18, the slices in red, the top's logic in
  the bands and at the east end, fill in grey.
* ``zfe_top_overview.png``: the routed top of run top_route_18 as ``flow/overview.py`` draws it for
  the README, with the slices, the regions and bands and the clock trees, fill and taps left out.

Records of the closure runs:

* ``slice_route_7.rst``: five scan chains in the slice.
* ``power_grid_1.rst``: the own IR script against sign-off, the grids of both levels and the
  top's bumps.
* ``slice_route_8.rst``: the slice with the denser M5 grid, signed off and recorded.
* ``top_route_2.rst``: the first top with matched trunks in place of the tree builder's tree.
* ``top_tree_2.rst``: the local trees, clock gates and balance, variant by variant.
* ``top_route_3.rst``: the top on the new grid with even local trees, its sign-off, and the hold
  ECO of run top_eco_1, kept out of the flow.
* ``top_route_4.rst``: runs top_route_4 and top_route_5, the balance to the slices' measured
  insertion at both corners and to the routed top, the clock network held from repair, and hold
  cells in repair.
* ``top_route_6.rst``: the hold ECO on the extracted top within the area allowed, and the full
  sign-off of the top of commit 90751a1.
* ``release_1.rst``: ``make signoff`` from a clean checkout of f6faee1 and the ``--release`` runs
  of both levels (the first release run).
* ``release_2.rst``: ``make signoff`` from a clean checkout of a7efe23 (the flow of top_route_6)
  and the ``--release`` runs of both levels (release 1.0).
* ``top_route_7.rst``: runs top_route_7 to top_route_10, one core trunk for the slices and the top,
  the routed offsets measured again, repair's hold cells capped, the ports' test budgets in the
  flow and wide wires across the slices; the full sign-offs of top_route_9 and top_route_10.
* ``top_route_11.rst``: runs top_route_11 and top_route_12, the clock trim and useful skew ahead
  of the hold ECO and the threshold-flavor trim after it; the top's first ``SIGNOFF PASS``.
* ``release_3.rst``: the release run of the flow of top_route_12 and the ``--release`` runs of
  both levels (release 1.1).
* ``top_route_13.rst``: runs top_route_13 and top_route_14, slice views for hold, a phase trim, and
  flat timing against sign-off's port reference.
* ``slice_route_9.rst``: runs slice_route_9 and slice_route_10, the measured port budgets, a hold
  budget on the beat outputs and split tree leaves; the slice signed off again.
* ``top_route_15.rst``: runs top_route_15 to top_route_17, the top on the new slice, scan chains
  that keep to their clock groups, split tree leaves at the top, flat timing passed.
* ``release_4.rst``: the release run of the flow of run top_route_17 from an empty ``build/`` on a
  new machine, its sign-off and ``--release`` runs, and the flat clock skew that it missed by 2.1 ps.
* ``top_route_18.rst``: run top_route_18, late clock leaves of the east tap's tree found and given
  the faster flavor in the trim ECO; flat clock skew passed.
* ``release_5.rst``: the release run of the flow of run top_route_18 (release 1.2).
* ``release_6.rst``: release 1.2 rebuilt twice side by side (the first stage that differs), the
  trim ECO's stale log line, and the first ECO of release 1.3, stopped in its detailed route.
* ``release_7.rst``: the release run of release 1.3's ECO; the slice signed off, the top failing
  ``routing``, ``drc`` and ``record``.
* ``eco_route_1.rst``: trials on the working build for the ECO route's spacing faults: the router
  does not apply corner spacing against held special wiring, every route that leaves nets
  regular stops on DRT-1231 at one pin, and the checker after each routing stage.
