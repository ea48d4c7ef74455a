Release run 1.0: make signoff from a clean checkout of f6faee1
=============================================================

``make signoff`` (``scripts/signoff.sh``, ``SIGNOFF_JOBS=8``) ran on a fresh clone of commit
f6faee1 with an empty ``build/``, from 10:18 to 13:05 UTC (2 h 48 min wall time, the steps' own
times below). It rebuilt both levels from the RTL, ran ``signoff run`` on each and every own
script. Its layouts are those of runs slice_route_8 and top_route_3: every figure below equals
the one recorded for those runs.

=================================================  =======  ===========================================
step                                               time     result
=================================================  =======  ===========================================
slice to GDS and its views                         974 s    pass
top to GDS and its views                           2775 s   pass
layout pictures                                    40 s     pass
signoff zfe_slice                                  664 s    SIGNOFF PASS, 29 passed (5 N/A)
signoff zfe_top                                    2534 s   SIGNOFF OPEN, 27 passed; slack, clocks,
                                                            electrical open (all on the pending list)
slice utilization                                  5 s      pass, 53.78%
SLVT share, slice / top                            3 / 7 s  pass, 7.9% / 11.1%
hold-buffer area, slice / top                      3 / 7 s  pass, 4.30% / 7.77%
static IR drop at 1.25 x peak, slice func / shift  215 s    pass, 0.586% / 0.087% (VDD)
static IR drop at 1.25 x peak, top func / shift    741 s    pass, 1.438% / 0.835% (worst rail)
flat timing across the hierarchy                   211 s    FAIL: setup -38.2 ps, hold -98.3 ps (SS)
flat clock skew                                    108 s    FAIL: clk 215 ps SS (limit 100 ps)
chain-and-phase description                        17 s     pass
chain balance and phase share                      0 s      FAIL: phase 0 holds 36.1% of the flops
shift simulation, slice / top                      163 / 1587 s  pass (5 chains; 47 chains, 29,055 flops)
four-state simulation after reset                  3 s      pass
=================================================  =======  ===========================================

The last line read ``signoff: 18 passed, 3 failed``. The three failures and the open sign-off
checks are the misses listed in ``signoff/pending`` at that commit.

Release bars
------------

``signoff run signoff/zfe_slice.toml --release`` on the same checkout gave ``SIGNOFF PASS``, 29
checks passed, release true (mutants at the release bar 29 of 30 and 20 of 20, the archive data
enable survivor being the one the README explains). ``signoff run signoff/zfe_top.toml
--release`` gave ``SIGNOFF FAIL``: 27 checks passed (among them DRC in 2,974 s, LVS, IR, the
gate-level runs and mutants at 30 of 30 and 20 of 20), and ``slack``, ``clocks`` and
``electrical`` failed, since at a release the pending list doesn't hold them open.
