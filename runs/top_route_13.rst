Top routes 13 and 14: slice views for hold, a phase trim, and flat timing against sign-off's port reference
===========================================================================================================

Run top_route_12 left flat timing the one own timing check that failed: setup passed (+7.4 ps),
hold missed by 21.2 ps at func FF on 302 endpoints, by 3.1 ps at func SS, and by 8.0 / 18.9 ps in
shift and capture at SS / FF, all at the slices' edges, which sign-off passed on the slices'
timing models. These runs measure where the two analyses part, mend what the models get wrong,
and show what the hold-cell budget leaves open.

Diagnosis on run top_route_12
-----------------------------

The routed top of run top_route_12 was timed at func FF twice, once as sign-off does (the top's
netlist and SPEF, each slice by its Liberty model) and once flat (both netlists, every SPEF,
``scripts/timing/flat_design.tcl``), and the worst hold slack of every endpoint under 60 ps was
compared (scratch sessions, not kept):

- ``write_timing_model`` writes every output's clock-to-output arc from the latest path and
  without derates. A model written with and without the slice SDC's derates came out the same.
  In the slice's own session at FF, ``arc_out_data[3]`` read 243.6 ps late and 232.0 ps early
  without derates: the capacitance ranges of the pins and the slower edge make the difference.
  The top derates the model's arc by 0.95 for hold, but from the latest arc;
- the model's clock port saw an ideal edge, where the top's slice clock muxes deliver 116, 75 and
  54 ps of slew at SS, TT and FF (mean of the eight slices); the ideal edge left the model's arcs
  and hold constraints 3 to 5 ps short at FF;
- the model lumps the slice's clock net into one pin capacitance (15 fF), so the top's mux reads
  slower than flat, and each output's wire is counted in the arc and again in the pin's
  capacitance;
- compared by endpoint, the slice-to-top endpoints read 21.9 ps more hold with the models on the
  mean (3.9 to 24.4 ps), the top-to-slice ones 25.2 ps (0.7 to 30.9 ps).

The hold cells of run top_route_12, traced from each ``hold_eco_N`` to the pin it feeds: 2,196 of
3,006 on scan-in pins, 740 on data pins, 70 on slice pins. The scan chains are stitched by
location before the tree exists and step between local trees and regional copies of a clock gate
whose latencies differ by tens of ps; a scan-in pin has no logic ahead of it.

Changes (flow of this commit)
-----------------------------

- ``flow/views.tcl`` with ``flow/views_zfe_slice.tcl``: the slice's models get the clock slew
  that the top delivers (116, 75, 54 ps), and the TT and FF models carry the earliest
  clock-to-output arcs, moved in the model's own session by the earliest less the latest arrival
  at each output, for each edge and load, without derates (FF: 9.9 ps on the mean, 7.6 to 11.2 ps;
  TT: 13.8 ps). The SS model keeps the latest arcs. With the slew, the slice's insertion as the
  balance reads it went from 254.6 / 160.2 ps to 269.9 / 164.5 ps (SS / FF).
- ``flow/top_hold_eco.tcl``: TT joins SS and FF in the session; the hold cells go in two passes,
  the target first (what sign-off needs), then 20 ps more at a slice's edge while the budget lasts.
- ``flow/clock_trim.tcl``: a top clock gate whose registers capture from a slice and lack hold with
  that margin gives up balance delay buffers on its feed (only those behind less than 5 ps of
  input wire); and, run top_route_14 on, the trim of each slice mux's phase input in test, within
  shift phases 1 to 3.
- ``scripts/timing/flat_design.tcl`` (run top_route_14 on): the port budgets count from the top's
  register nearest the mean arrival of the top's own registers, as in sign-off (below).

Test of the ECO on top_route_12's routed database
--------------------------------------------------

Stopped before legalization, with the new views: without a budget the first pass took 3,031 cells
and the second 602 more (8.68% of the cell area); with the budget of 7.9%, 47 cells of the second
pass fitted. Bypassing the east archive gate's second feed buffer, which sits behind about 60 ps of
wire, read that gate's registers 80 ps early on the old parasitics and sent hold to -116.8 ps; so
only buffers behind short input wires qualify.

Run top_route_13
----------------

``make top-final`` at 8 threads in the main build, from the top's floorplan on (the slice's
layout is that of slice_route_8; only its views changed). Hold ECO (1,897 s): four buffers out
ahead of slices 0 to 3, 24 registers raised by 25 buffers, one buffer out on the east archive
gate's feed, 14 useful-skew changes (setup -23.2 to +10.7 ps), 3,027 hold cells in the first pass
and the budget reached (7.90%); after the reroute setup -4.4 ps and hold -1.6 ps; trim ECO 24 hold
swaps and 1 setup swap; flow figures after fill: setup +9.5 ps (SS), hold +1.0 ps (FF).

Sign-off (``--record``, stopped by hand after 2,010 s, before DRC and the gate-level runs had
finished, to free the cores for run top_route_14): the 26 checks that had ended passed, ``slack``
among them (setup +9.5, +169.3 and +215.8 ps at func SS, TT and FF; hold +8.6, +6.9 and +1.0 ps
in func and +8.6, +6.9 and +3.0 ps in shift and capture). Own scripts:

- flat timing: setup -0.9 ps at func SS (``pix_plane2[120]`` into slice 7's ``in_pixel``), hold
  -3.9 ps at func SS (1), -16.9 ps at func FF (256 endpoints, TNS -1,254 ps against -2,524 ps on
  top_route_12), shift and capture +8.6 ps at SS and -14.8 ps at FF (33);
- flat skew: FAIL, phase 3 at 107.7 ps at SS: slices 3 and 7 lay 60 ps apart. The balance had put
  one buffer (21.1 ps, 10 asked) ahead of slice 7's phase input to match the phases and eleven
  (185.8 ps, 175.3 asked) where the others took ten; the buffers come in steps of about 17 ps.

Run top_route_13 lost the phase skew that top_route_12 kept, so it was not taken.

Run top_route_14
----------------

From top_route_13's routed database, with the phase trim added to the clock trim (a clone of the
working tree, ``make top-final`` at 8 threads; hold ECO 2,293 s). Clock trim: the same four slice
buffers and 25 register buffers, one gate buffer, and in test five phase-input buffers out (slice 5
and slice 2 one each, slice 7 three), after which the two slices of phases 1, 2 and 3 lay within
0.3, 1.6 and 8.3 ps at SS. Useful skew as in run 13. Hold cells: 2,997 in the first pass (hold +4.0
ps in the ECO's timing), 41 in the second, budget reached at 7.90% (3,038 cells). After the
reroute setup -1.2 ps, hold -0.9 ps; trim ECO 8 hold swaps and 1 setup swap; after fill, setup
+10.6 ps (SS) and hold +3.1 ps (FF) in the flow's timing.

Sign-off, own targets and flat timing of run top_route_14 are in the README's targets table. The
flat scripts on this run, before and after the port reference was corrected:

===========================  =========================  ===========================  ==============
check                        top_route_12               top_route_14, old reference  top_route_14
===========================  =========================  ===========================  ==============
setup, func SS               +7.4 ps                    +10.6 ps                     +10.6 ps
hold, func SS                -3.1 ps (2)                -3.5 ps (1)                  +8.3 ps
hold, func FF                -21.2 ps (302)             -18.0 ps (213)               -11.4 ps (195)
hold, shift and capture, SS  -8.0 ps (1)                +4.1 ps                      +8.7 ps
hold, shift and capture, FF  -18.9 ps (83)              -11.0 ps (31)                -7.6 ps (15)
skew ``clk``, SS / FF        85.1 / 63.3 ps             77.4 / 73.4 ps               77.4 / 73.4 ps
skew phases 0 to 3, SS       96.4, 66.9, 70.3, 90.3 ps  84.7, 49.2, 51.7, 58.3 ps    the same
===========================  =========================  ===========================  ==============

Port reference of flat timing
-----------------------------

On run top_route_14 the flat session's worst top-to-top hold paths started at ports
(``scan_in[41]`` into the filter's scan-in, -18.0 ps flat and +7.5 ps with the models;
``arc_in_data`` into the west archive), which no slice model touches. The SDC counts the port
budgets from the register nearest the mean clock arrival (``at_mean_arrival``). At the top,
sign-off leaves the macros' registers out of that mean and took
``u_collector.g_slice[6].word[94]$_DFF_P_/CLK`` at FF on run top_route_13; the flat session
counted all 28,406 registers and took a register inside a slice, some 25 ps away. The flat
session now filters the helper's register list to the top's own registers each time the SDC
sources it, prints the reference it took, and stops if the reference lies inside a slice (seen to
fail, ``runs/checks_bad_input_flat.rst``). On run top_route_14 it took
``u_collector.g_slice[0].word[57]$_DFF_P_/CLK`` for ``clk`` at FF.

Compared by endpoint as above (func FF, with the corrected reference not yet applied), the
slice-to-top endpoints read 14.9 ps more hold with the new models on the mean (19.0 ps at most).

What is left
------------

Flat hold at FF misses at the slices' edges: 195 endpoints in func, 170 of them the east
archive's data registers behind slice 7 and 24 the beat delay registers, and 15 in shift and
capture. Sign-off passes them on the models, which still read some 15 ps more hold there. The ECO's
margin pass would mend them for about 600 cells more, which the budget of 8% does not hold, with
over 70% of the hold cells on scan-in pins. Next steps: stitch the chains by clock branch, and
clock the east archive's gate earlier in the balance rather than after routing.
