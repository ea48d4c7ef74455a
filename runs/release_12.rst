Release run 12: release 1.3's top with eight top chains and port-skew-bounded clock trims
===================================================================================

This run lays release 1.3's top out from its RTL with the changes that release run 11
(``runs/release_11.rst``) asked for: an eighth top chain (``TOP_CHAINS`` = 8, 48 scan port bits),
clock trims and swaps held to each core clock's port skew budget (``flow/port_skew.tcl``), port
registers brought within that budget by the hold ECO's clock trim, a clock slew step at TT in the
trim ECO, and more setup reserve for the hold cells of the margin at a slice's edge. The RTL is that
of commit ae1bbab but for the chain count; release 1.2's slice is rebuilt from commit 414fb11.

Build
-----

A clone of commit 3cd2280 with ``build/`` a link to an empty folder under ``/var/cache`` ran
``make signoff`` (``SIGNOFF_JOBS=11 SLICE_JOBS=4 SIGNOFF_RECORD=1``) from 15:51 UTC on 2026-12-31.
Release 1.2's slice took 26 minutes (15:51 to 16:17), and the top ran synthesis to detailed
routing (16:16 to about 17:08).

While the top's hold ECO ran, a trial of that stage's first part (the clock trim and the useful
skew, on a copy of ``routed.odb``, 3 threads) showed two faults of commit 3cd2280's hold ECO: the
port registers of ``clk`` spread 120.9 ps from their mean before any trim, and the useful skew read
a stale worst slack. The run was stopped at 17:37, the fixes went in as commit 1f14ac5, and
``make signoff`` started again at 17:38 in the same clone and ``build/``, where every stage up to
routing was up to date (its inputs' content was unchanged). A trial of the trim ECO on the same copy
(``TRIM_FROM=routed``) then showed the slew swaps on the slice clock muxes, and commit 92aa945,
which makes a slice on such a net keep the hold and setup floors, came into the clone at about
17:56, before the trim ECO ran. The layout is therefore that of commit 92aa945's files. The
content stamps of the trim ECO and the finish had been taken at 17:38, so the ``layout pictures``
step ran those two stages a second time with the same files (324 s and 172 s); the views were
written after the first finish and not again. The layout judged is the second finish (18:50 UTC).
This is not a single ``make signoff`` from a clean checkout of one commit.

=========================  ============================================================
stage                      result
=========================  ============================================================
synthesis                  20,151 cells, 2,919.3 um2
global placement           142 s
scan stitch                8 top chains of 616 or 617 flops (4,932)
cts (repair)               setup -590.6 ps and hold -263.7 ps before repair, -215.7 ps and
                           -107.5 ps after (placement parasitics)
global route (repair)      setup -164.3 ps before repair, -124.2 ps (TNS -645 ps) after; hold
                           -90.9 ps; no overflow
route                      2,257 s, 0 violations
hold ECO                   3,285 s. Routed and extracted: setup -122.3 ps, hold -41.1 ps (TNS
                           -2.4 ns). Port registers: 564 of ``clk`` (mean 765.5 ps at SS, spread
                           120.9 ps, budget 38.0 ps) and 218 of ``apb_clk`` (spread 55.9 ps,
                           budget 492.6 ps). Clock trim: 8 delay buffers out ahead of the slice
                           muxes, 124 registers raised by 247 buffers; port trim:
                           ``u_archive_west.out_valid`` later by 2 more buffers,
                           ``u_filter.sp_valid`` ahead of its leaf buffer, spread 70.3 to
                           37.8 ps; the east archive's gate kept its feed buffers (the first
                           would have taken the spread to 46.4 ps). Useful skew: 40 changes,
                           34 delay cells, setup -122.3 to -18.8 ps. 1,255 hold cells (target
                           pass 782, boundary pass 473), hold cells 4.56% of 4,190.0 um2. After
                           its route, extracted: setup -15.9 ps, hold +1.4 ps
trim ECO                   port registers of ``clk`` 38.7 ps from their mean; 11 late-leaf
                           swaps; clock slew: 9 nets over 55 ps at TT, the eight slice clock
                           nets 65.6 to 67.1 ps and one leaf of the east tap 58.7 ps, each
                           taking the faster flavor on its driver (55.9 to 57.6 ps and
                           56.8 ps after); 2 setup swaps; setup +5.4 ps, hold +3.0 ps
finish                     172 s; 26,660 placed cells, 4,190.0 um2
=========================  ============================================================

Timing in the table is the flow's, with its constraints of all modes at once.

The trial on the routed copy (before the fix of commit 1f14ac5) read the spread as set by
``u_archive_west.out_valid``, 120.9 ps before the mean at SS, and by ``u_filter.sp_valid``, 48.0 ps
after it; trim_registers's three buffers left out_valid 62 ps early. Its useful skew printed a
worst setup slack of -3,216.1 ps after its first round, where a full update read -32.5 ps, on
``u_reduce.sum[98]`` behind a 19-bit add and four wire buffers (about 180 ps of wire).

Sign-off
--------

The slice's ``signoff run`` (4 jobs, beside the top's) ended ``SIGNOFF PASS zfe_slice: 28
passed``. The top's (11 jobs, 18:53 to 20:08 UTC, DRC 4,413 s) ended ``SIGNOFF FAIL zfe_top (not
signed off): 27 passed; failed: levels``, with ``--record`` writing 17 figures:

::

  FAIL  levels       0 of 1 items passed, 0 s
        fail zfe_slice: no run of its own has judged this GDS; see 'signoff help levels'

Both runs started together (``scripts/signoff.sh``), and the top's ``levels`` read the slice's
verdict before the slice's run had written it (its report came at 19:36). ``slack`` passed in every
mode and corner (setup +5.4 ps func SS, +143.0 ps TT, +194.7 ps FF; hold +3.0 ps func FF), and
``clocks`` passed: port skew of ``clk`` 44.95 ps at SS, 45.31 ps at TT and 44.90 ps at FF (limit
45.45 ps, 0 of 563 port registers over, set by ``u_archive_west.out_valid``), clock slew 56.79 ps at
TT (``u_collector.drain_left[0]``, 0 of 4,938 pins over). ``electrical``, LVS, DRC (450 of 2,247
windows), routing, equivalence, crossings, the bench (17 of 17), the gate-level runs (24 of 24),
mutants, power and IR drop passed too; with ``levels`` failed, ``power`` and ``ir`` counted no
slice power (8.27 mW for the top's own cells). ``make signoff`` ended ``signoff: 17 passed, 5
failed``: the top's sign-off, flat timing, flat clock skew, the chain check and the path excerpt
script.

The path excerpt script failed as in release run 11: the worst hold path of capture at SS, from
``scan_en`` into ``u_phase.enable_ph0``, has no input external delay row and no port row, since
its delay counts from a reference pin. The script now takes that one step as the input external
delay and notes it (``runs/checks_bad_input.rst``), and passes on these reports.

After the slice's run had ended, ``signoff run signoff/zfe_top.toml --only levels`` (own output
folder) gave ``PASS levels 1 of 1 items passed`` and ``SIGNOFF PARTIAL``.

Own checks
----------

Passed: the slice utilization (53.81%), SLVT share (13.0% at the top), hold-cell area (4.53% slice,
4.56% top), static IR drop at 1.25 times the peak (top func 1.403% / 1.441%, shift 0.744% /
0.766%, VDD / VSS; slice func 0.529% / 0.573%, shift 0.087% / 0.089%), the chain-and-phase
description (48 chains, no problem), both shift simulations (the slice's 5 chains and 3,093 flops; the top's 48 chains and 29,676
flops, 2,303 s) and the four-state simulation.

Failed:

- flat timing across the hierarchy: func SS setup -22.4 ps on 10 paths, the worst from
  ``pix_plane1[30]`` into slice 1's ``in_pixel[30]``; func FF hold -14.3 ps on 8 paths from slice
  3's ``u_accumulate.con_data`` into ``g_slice[3].u_beat_delay.stage``; shift and capture pass
  at SS and FF (setup +525.7 ps, hold +2.6 ps);
- flat clock skew: ``clk`` 123.2 ps at SS and 113.4 ps at FF, phase 0 110.3 ps at SS and 101.9 ps
  at FF (limit 100 ps); phases 1 to 3 within 64.2 ps, ``apb_clk`` 59.0 ps;
- the chain check: phase 0 carries 37.5% of the flops (11,119 of 29,680). The top's eight chains
  hold 616 or 617 flops against the phase-0 slice chains' 618 or 619 (-0.3%, within 5%).

Causes
------

**Flat clock skew.** The flat skew script puts the earliest register of ``clk`` in slice 1
(661.8 ps, midway between early and late at SS) and the latest in the top,
``g_slice[5].u_broadcast_copy.q[0]`` (785.0 ps). The slices' registers lie at 661.8 to 726.9 ps
(means 679.1 to 688.3 ps), the top's registers behind the east clock mux at 679.6 to 785.0 ps (mean
733.0 ps). The top's registers are clocked about 49 ps later on the mean than the slices', and
their own spread is 105.5 ps. The clock trim raises early top registers towards the top's own
mean, not the slices'.

**Flat setup into the pixel inputs.** The input delays count from the mean arrival of the top's
port registers (783.1 ps at the reference register at SS), while slice 1's input register is
clocked at 637 ps, so the port's 410 ps and the path (one HB4 hold cell of the tree-stage hold
repair, 102.5 ps, and six hold buffers of the slice itself, 170 ps) do not fit. The late top mean is
the same cause as the flat skew.

**Flat hold into the beat delay.** ``g_slice[3].u_beat_delay.stage[14]`` was raised by two trim
buffers (701.8 to 727.7 ps at SS), and the trim ECO's faster slice mux brought slice 3's clock
earlier; the model read its hold above the boundary target of 24 ps, while flat timing reads
-14.3 ps at FF with 26.3 ps of reconvergence credit. The margin at a slice's edge (20 ps) is short
of the difference between the model and flat timing on these paths.

**Phase share.** Phase 0 carries two slices and the top's flops by the requirements; with the
slices' 3,093 flops it stays at or under 36.1% only while the top holds at most about 4,320 chain
flops, and release 1.3's queue of plane totals (five windows of three 33-bit totals, with the issued
copy and the tree registers) took it from 4,311 to 4,932.

Fixes for the next layout
-------------------------

- The top's registers balanced to the slices' mean register arrival, not the top's own: the clock
  trim's floor and the balance's target on the slices' internal latency from their timing views,
  and the latest top registers (the broadcast copies) brought earlier.
- The margin at a slice's edge for slice-to-top hold widened to the model-to-flat difference read
  on this run (about 38 ps at ``u_beat_delay``), and the clock slew swaps at a slice's mux held to
  the flat hold at that slice's outputs.
- The phase share needs fewer top flops, which is a change of the RTL: no layout change mends it.

A full ``signoff run signoff/zfe_top.toml -j 13`` (own output folder, without ``--record``) then
ran from 20:12 to 21:14 UTC, after the slice's run, on the same layout. It ended ``SIGNOFF FAIL
zfe_top (not signed off): 28 passed; failed: record``. ``levels`` passed, and ``power`` and ``ir``
now counted each slice's own run: 385.01 mW, drop 1.071% on VSS (7.5 mV, limit 1.6%) and 1.034% on
VDD. Its failing line:

::

  FAIL  record       18 of 19 items passed, 0 s
        fail power_mw: 385.01, recorded as 8.269 (within 0.165)

The figures that the first run recorded (``--record``) held its power without the slices, since its
``levels`` had failed; the recorded figures were not committed. Every other check of the top passed
in this run, so a run with ``--record`` after the slice's would renew that figure; it was not run.
