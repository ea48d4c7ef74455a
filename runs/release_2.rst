Release run 2: make signoff from a clean checkout of a7efe23
============================================================

``make signoff`` (``scripts/signoff.sh``, ``SIGNOFF_JOBS=8``) ran on a fresh clone of commit
a7efe23 with an empty ``build/``, from 15:18 to 17:55 UTC (2 h 36 min wall time, the steps' own
times below). It rebuilt both levels from the RTL, ran ``signoff run`` on each and every own
script. Its layouts are those of runs slice_route_8 and top_route_6: every figure below equals
the one recorded for those runs (the top's cell area 3,880.6 um2, setup -45.844 ps and hold
-45.237 ps in both).

=================================================  =======  ===========================================
step                                               time     result
=================================================  =======  ===========================================
slice to GDS and its views                         812 s    pass
top to GDS and its views                           3064 s   pass
layout pictures                                    31 s     pass
signoff zfe_slice                                  615 s    SIGNOFF PASS, 29 passed
signoff zfe_top                                    2253 s   SIGNOFF OPEN, 28 passed; slack, electrical open
                                                            (both on the pending list)
slice utilization                                  2 s      pass, 53.78%
SLVT share, slice / top                            2 / 7 s  pass, 7.9% / 10.4%
hold-buffer area, slice / top                      2 / 6 s  pass, 4.30% / 7.90%
static IR drop at 1.25 x peak, slice func / shift  74 / 77 s   pass, 0.586% / 0.087% (VDD)
static IR drop at 1.25 x peak, top func / shift    300 / 268 s pass, 1.438% / 0.795% (worst rail)
flat timing across the hierarchy                   166 s    FAIL: setup -45.8 ps; hold -10.9 / -39.2 ps
                                                            func SS / FF, -53.8 / -45.2 ps shift
flat clock skew                                    98 s     FAIL: clk 108.5 ps SS (81.2 FF), phase 0
                                                            116.6 ps SS (limit 100 ps)
chain-and-phase description                        20 s     pass, 47 chains, unchanged
chain balance and phase share                      0 s      FAIL: phase 0 holds 36.1% of the flops
shift simulation, slice / top                      159 / 1422 s  pass (5 chains; 47 chains, 29,055 flops)
four-state simulation after reset                  2 s      pass
=================================================  =======  ===========================================

The last line read ``signoff: 18 passed, 3 failed``. The three failures and the two open sign-off
checks are the misses listed in ``signoff/pending`` at that commit.

Release bars
------------

``signoff run signoff/zfe_slice.toml --release -j 3`` on the same checkout (started once the slice
was built) gave ``SIGNOFF PASS``, 29 checks passed (mutants at the release bar: the one survivor
is the archive data enable that the README explains; DRC 1,378 s). The top's
``signoff run signoff/zfe_top.toml --release`` is recorded below.

``signoff run signoff/zfe_top.toml --release -j 6`` on the same checkout gave ``SIGNOFF FAIL``:
28 checks passed (among them DRC, LVS, IR, the gate-level runs with 20 of 20, and mutants), and
``slack`` and ``electrical`` failed, since at a release the pending list doesn't hold them open.
