Release run 4: the flow of run top_route_17 from an empty build
===============================================================

Clone and build
---------------

The machine of the earlier runs was replaced, and every result under ``build/`` was gone. A fresh
clone of commit 25a58d6 (the flow of runs slice_route_10 and top_route_17) was made at 15:36 UTC
with an empty ``build/`` (a link to an empty folder), and ``make signoff`` (``scripts/signoff.sh``,
8 jobs) ran there from 15:36 to 18:20 UTC (2 h 44 min). The slice came out as run slice_route_10
(15,596 cells, 2,419.4 um2, the same sign-off figures), and the top with the cell count, cell area
and slacks of run top_route_17's final report.

Two things ran beside it in the same clone: ``signoff run --release`` on each level (below), and,
by mistake, ``make -B`` on three picture targets, which makes every prerequisite again. That ran
for 30 minutes at 2 threads (16:48 to 17:18 UTC), while the slice's sign-off and the top's
``--release`` run were reading the build, before it was stopped: it ran both levels' synthesis and
the slice's stages up to routing again, writing new intermediate databases (``placed.odb``,
``cts.odb`` and earlier) of the slice. Every content stamp stayed the same (synthesis gave the same
netlists), and no final database, GDS, SPEF, netlist or view was written by it; the layouts that
sign-off judged are the ones that ``make signoff`` built.

``make signoff``
----------------

================================================  ========  ======
step                                              time      result
================================================  ========  ======
slice to GDS and its views                        822 s     pass
top to GDS and its views                          3168 s    pass
layout pictures                                   31 s      pass
signoff zfe_slice                                 637 s     pass
signoff zfe_top                                   2431 s    FAIL
slice utilization                                 3 s       pass
SLVT share (zfe_slice)                            3 s       pass
hold-buffer area (zfe_slice)                      2 s       pass
SLVT share (zfe_top)                              7 s       pass
hold-buffer area (zfe_top)                        7 s       pass
static IR drop at 1.25 x peak (zfe_slice, func)   77 s      pass
static IR drop at 1.25 x peak (zfe_slice, shift)  68 s      pass
static IR drop at 1.25 x peak (zfe_top, func)     273 s     pass
static IR drop at 1.25 x peak (zfe_top, shift)    287 s     pass
flat timing across the hierarchy                  198 s     pass
flat clock skew                                   89 s      FAIL
chain-and-phase description                       16 s      pass
chain balance and phase share                     0 s       FAIL
shift simulation (zfe_slice)                      164 s     pass
shift simulation (zfe_top)                        1585 s    pass
four-state simulation after reset                 3 s       pass
================================================  ========  ======

The last line read ``signoff: 18 passed, 3 failed``.

- ``signoff zfe_top``: 29 checks passed, DRC, LVS, ``slack``, ``clocks``, ``electrical``, IR and
  the gate-level runs among them; ``record`` failed, since ``runs/signoff.csv`` still held the
  figures of run top_route_14::

      fail excepted_endpoints: 1052, recorded as 1872 (within 0.02)
      fail wire_length_um: 2.3676e+05, recorded as 2.3132e+05 (within 4.63e+03)

  The excepted endpoints fell with the scan chains kept to their clock groups (run top_route_16),
  and the wire grew by 2.3%.
- flat clock skew: ``clk`` and phase 0 spread 102.1 ps at SS (limit 100 ps), 91.2 and 91.3 ps at
  FF; the cause and the fix are in ``top_route_18.rst``.
- chain balance and phase share: phase 0 carries 36.1% of the flops, the pending row
  ``phase_share``.

Sign-off figures of the top (``signoff run`` of ``make signoff``): setup +10.69 ps (func SS),
+127.5 ps (func TT), +192.3 ps (func FF), +509.0 ps in shift and capture at SS; hold +5.68 /
+7.24 / +2.94 ps (SS / TT / FF) in every mode; clock slew 56.7 ps at TT; port skew of ``clk``
40.99 / 31.73 / 27.99 ps (SS / TT / FF); IR drop 1.07% (VSS, 7.49 mV) and 1.03% (VDD) at
384.9 mW; 24,748 cells, 3,817.2 um2.

Release bars
------------

``signoff run signoff/zfe_slice.toml --release -j 6``, started once the slice was built: ``SIGNOFF
PASS``, 29 checks passed; mutants 29 of 30 (the survivor is the archive data enable, see Mutants in
the README) and control 20 of 20. Its figures are those of run slice_route_10.

``signoff run signoff/zfe_top.toml --release -j 6``, started once the top was built: ``SIGNOFF
FAIL``, 29 checks passed and ``record`` failed as above.

``signoff run signoff/zfe_slice.toml --record`` then renewed the slice's rows of
``runs/signoff.csv`` (commit 414fb11). The top's rows were recorded on run top_route_18.
