Release run 3: the flow of run top_route_12 (release 1.1)
==========================================================

Clone and build
---------------

A fresh clone of commit 4187943 was made at 23:00 UTC with an empty ``build/`` (a link to an empty
folder), on a machine whose earlier results were all gone. ``make`` built in that clone, at 8
threads, the slice to GDS and its views and then the top. The top's flow changed twice while it
ran, each time by a commit pulled into the clone (fast-forward) between two ``make`` calls:

- fce8855 (clock trim, useful skew, the trim ECO stage) before the top's floorplan began;
- e3bd32c (more hold behind new clock cells) after sign-off's ``slack`` failed on run
  top_route_11; ``make`` then built the top again from its hold ECO (content stamps: every
  earlier stage's inputs were unchanged), which is run top_route_12.

The slice's and the top's stages up to routing were therefore built once, in this clone, from the
same files that every later commit holds. Commits f3e34ac (the top's pending slack row removed)
and ed26018 (``runs/signoff.csv`` from the full ``signoff run --record`` of the top, record
``runs/top_route_11.rst``, specification text) change no input of the layouts.

``make signoff``
----------------

``SIGNOFF_JOBS=8 make signoff`` (``scripts/signoff.sh``) ran in that clone at commit ed26018 from
02:25 to 04:46 UTC (2 h 21 min), beside the top's ``--release`` run below. Every layout stage
was up to date by content, so it rebuilt nothing and ran ``signoff run`` on each level and every own script:

================================================  ========  ======
step                                              time      result
================================================  ========  ======
slice to GDS and its views                        1 s       pass
top to GDS and its views                          0 s       pass
layout pictures                                   1 s       pass
signoff zfe_slice                                 940 s     pass
signoff zfe_top                                   3855 s    pass
slice utilization                                 5 s       pass
SLVT share (zfe_slice)                            5 s       pass
hold-buffer area (zfe_slice)                      4 s       pass
SLVT share (zfe_top)                              11 s      pass
hold-buffer area (zfe_top)                        9 s       pass
static IR drop at 1.25 x peak (zfe_slice, func)   114 s     pass
static IR drop at 1.25 x peak (zfe_slice, shift)  106 s     pass
static IR drop at 1.25 x peak (zfe_top, func)     395 s     pass
static IR drop at 1.25 x peak (zfe_top, shift)    372 s     pass
flat timing across the hierarchy                  279 s     FAIL
flat clock skew                                   102 s     pass
chain-and-phase description                       19 s      pass
chain balance and phase share                     0 s       FAIL
shift simulation (zfe_slice)                      177 s     pass
shift simulation (zfe_top)                        2075 s    pass
four-state simulation after reset                 4 s       pass
================================================  ========  ======

The last line read ``signoff: 19 passed, 2 failed``. The failures are the misses listed in ``signoff/pending``.

Release bars
------------

``signoff run signoff/zfe_slice.toml --release -j 4``, in the same clone at commit fce8855 once the
slice was built (the slice's inputs are the same in every later commit): ``SIGNOFF PASS``, 29 checks
passed (mutants 29 of 30 at the release bar, where the slice bench that catches the archive data
enable does not count, see Mutants in the README; control 20 of 20). Its figures equal those of
run slice_route_8 (setup +5.94 ps, hold +6.74 ps, cell area 2,412.4 um2, 47.07 mW).

``signoff run signoff/zfe_top.toml --release -j 6``, in the same clone at commit ed26018, beside
``make signoff``: ``SIGNOFF PASS``, 30 checks passed, among them DRC (4,929 s), LVS, ``slack``,
``clocks``, ``electrical``, IR, the gate-level runs (20 of 20) and mutants (30 of 30, control 20
of 20).

Sign-off figures of the top (run top_route_12, full run with ``--record``, 14 jobs, 41 minutes):
setup +7.45 ps (func SS), +172.6 / +214.8 ps (func TT / FF), +504.8 ps in shift and capture;
hold +4.83 / +3.84 / +2.32 ps (func SS / TT / FF), +4.83 / +3.84 / +3.04 ps in shift and capture;
clock slew 46.3 ps at TT, port skew of ``clk`` 15.2 / 15.7 / 18.2 ps at SS / TT / FF; IR drop
1.07% (VSS, 7.49 mV) and 1.03% (VDD) at 383.9 mW; cell area 3,878.2 um2, 25,954 cells.
