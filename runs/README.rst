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
* ``zfe_slice_routed.png``: the routed slice of run slice_route_6, fill and taps in grey.
* ``zfe_top_routed.png``: the routed top of run top_route_1, the slices in red, the top's logic in
  the bands and at the east end, fill in grey.
