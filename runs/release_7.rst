Release run 7: the functional ECO of LINE_COUNT and PEAK on release 1.2's routed top (release 1.3)
===================================================================================================

Release 1.3 changes two register behaviours (interface specification, Registers): LINE_COUNT counts
from the core's last rise of CTRL.ENABLE, and PEAK keeps the last measured window's ``d`` over fill
lines and dropped windows. The slice does not change. The top's change goes into the routed,
signed-off top of release 1.2 as a functional ECO.

Clone and build
---------------

A fresh clone of commit a3edaaf with an empty ``build/`` (a link to an empty folder under
``/var/cache``) ran ``make slice-link NUM_CORES=8`` on cores 0 to 7 from 08:42 to 11:17 UTC on
2026-12-28: the files of commit 414fb11 taken into ``build/release_1.2`` by ``git archive``, and
both levels of release 1.2 built from them (slice to GDS with its views and mode constraints, top
through routing, hold ECO, trim and fill; top route 3,001 s, hold ECO 3,199 s). The session then
ended. In the next session the clone was fast-forwarded to the commits of the ECO fixes below and
``SIGNOFF_JOBS=8 make signoff`` (``scripts/signoff.sh``) ran there on cores 0 to 7. Make redoes a
stage when its inputs' content changes, so release 1.2's layouts stood as built and only the ECO
stages ran. ``make signoff`` was started four times; the first three were stopped on the faults
below, each fixed by a commit before the next start:

===================  =========  ==================================================================
start (UTC)          commit     outcome
===================  =========  ==================================================================
15:20                4673e9a    ECO to GDS in 1,936 s; stopped in the top's sign-off for the LVS fault
16:33                3cc908f    stopped at once, for the patches' fault found meanwhile
16:44                b7dd38f    the new extraction stage stopped on ORD-0013 (no units)
16:47                ace341e    the run of this record
===================  =========  ==================================================================

Release 1.2 rebuilt
-------------------

The rebuilt top's flow report read setup +2.5 ps at SS and hold +3.4 ps at FF. Sign-off's
``slack`` and ``clocks`` on it (``signoff run signoff/zfe_top.toml --only slack,clocks`` in
``build/release_1.2``, the configuration of commit 414fb11) gave the timing before the ECO:

=======  ==========  ==========  ==========  =========  =========  =========
mode     setup SS    setup TT    setup FF    hold SS    hold TT    hold FF
=======  ==========  ==========  ==========  =========  =========  =========
func     +2.5 ps     +111.7 ps   +172.5 ps   +5.0 ps    +6.6 ps    +3.4 ps
shift    +508.9 ps   +698.0 ps   +792.0 ps   +5.0 ps    +6.6 ps    +3.4 ps
capture  +508.9 ps   +698.0 ps   +792.0 ps   +5.0 ps    +6.6 ps    +3.4 ps
=======  ==========  ==========  ==========  =========  =========  =========

These are release run 5's sign-off figures to the tenth of a ps. The layout is not release run
5's, though: ``scripts/repeat/compare_builds.py`` on this rebuild and the working tree's rebuild
of the same commit (build B of release run 6) reads every stage of the top equal up to
``cts.odb`` and ``routed.odb`` as the first that differs (153 of 26,032 nets with other wires),
as release run 6 found. The working tree's rebuild ended at +5.9 ps setup and +3.0 ps hold.

The ECO
-------

``make top-final`` runs the ECO's stages, each from the database of the one before:

``eco_plan`` (``scripts/eco/cone_diff.py``)
   compares the new synthesis with release 1.2's: 65 changed endpoints, 4 registers added, none
   removed, 125 cells to copy, 968 endpoints whose cones ABC restructured without a change of
   function, which keep their start cells.

``eco_patch`` (549 s)
   removes release 1.2's fill, brings in the 125 copied cells and the 4 registers, reconnects the
   65 endpoints and removes the 165 cells that drive nothing any more (111 gates and 2 repair
   buffers of the old cones, and 52 of release 1.2's hold cells on their old data nets). A new cell's
   input on a start net that release 1.2's repair had split with buffers goes to the nearest
   buffered copy (6 inputs). Each new register takes the clock leaf and the scan chain of the
   nearest register of its clock. Sizing on placement parasitics left the changed endpoints at
   +174.3 ps at SS. Placement is legalised with every start cell locked. The router then routes
   402 nets, the nets of the 205 whose pins changed and 190 whose M1 or M2 wires crossed a new
   cell's outline, with the other 27,280 routed nets held as fixed wiring (``flow/eco_route.tcl``). It
   ended with 0 violations. This stage ran in the start of 15:20; its inputs did not change after
   it.

``eco_extract`` (45 s) and ``eco_hold`` (616 s)
   on the extracted patch, setup +1.6 / +111.1 / +172.0 ps and hold -29.3 / -31.9 / -34.9 ps at
   SS / TT / FF. 20 hold cells took every corner to its hold target (+5.0 / +6.6 / +3.1 ps), hold
   cells are 5.07% of the cell area, and the route of their 80 nets ended with 0 violations.

``eco_trim`` (158 s)
   read setup +0.8 ps at SS and hold +3.1 ps at FF on the hold stage's layout and made no swap.
   The goal is +3 ps. The worst setup path, ``u_peak.surface_delay[1]`` to
   ``g_slice[1].u_broadcast_copy.q[20]/SI``, a chain of 13 repeaters across the top that release
   1.2 had at +2.5 ps, has only SLVT cells, so no flavor swap speeds it up.

``final`` (258 s, ``flow/top_finish.tcl``)
   fill, the hand-off files, extracted timing and the GDS with the slices.

Faults found on the way
-----------------------

The working tree's ECO on its own rebuild of release 1.2, with ``signoff run`` on it, and the
start of 15:20 showed three faults, each fixed by a commit before this run:

- The hold stage's route left a released net without a wire (``_00315_``), because the patch's
  route had cleared the guides of every held net. The held nets now keep their guides
  (commit 4673e9a); ``make eco-route-bad`` shows each check of the route failing on a bad router
  outcome, the lost guide among them.
- Sign-off's ``routing`` check on the working tree's ECO read 14,169 M2 shapes under minimum area and 1,678 corner
  spacings. Extraction drops the router's patches from the database that it reads, and the hold
  stage had extracted in its own session: its database kept 129 of the patch's 37,460 patches.
  The extraction now runs in a session of its own (``flow/eco_extract.tcl``, commits b7dd38f and
  ace341e), and the hold stage's database keeps 37,407.
- Sign-off's ``lvs`` on the working tree's ECO found 6 nm of M2 on two wires missing from the GDS. Both wires ended in a
  point 3 nm past a pin point with extension 0, which the database and the DEF read differently; the start of 15:20 had the same two ends
  in its final DEF, so its sign-off was stopped.
  ``flow/wire_ends.tcl`` (commit 3cc908f) moves such a next-to-last point back to half a width
  from the end; on this run it found no such end, since the wires whose patches extraction had
  folded in are not rewritten any more.

An earlier trial of the ECO (before the RTL's split counter) read -56.1 ps at SS at
``u_filter.line_count[31]`` through a ripple of 17 OR gates, and -31.6 ps on
``u_reset_delay.q`` to ``u_collector.event_mismatch``, a path outside the patch whose start
register had taken three new loads (clock to output 105.6 ps to 140.5 ps). The first gave the
RTL change of LINE_COUNT's two halves, the second the rule of the nearest buffered copy.

Timing after the ECO
--------------------

Sign-off's ``slack`` of this run (``build/signoff/zfe_top``), against the start above:

=======  ==========  ==========  ==========  =========  =========  =========
mode     setup SS    setup TT    setup FF    hold SS    hold TT    hold FF
=======  ==========  ==========  ==========  =========  =========  =========
func     +0.8 ps     +110.4 ps   +171.5 ps   +5.0 ps    +6.6 ps    +3.1 ps
shift    +508.9 ps   +698.0 ps   +792.0 ps   +5.0 ps    +6.6 ps    +3.1 ps
capture  +508.9 ps   +698.0 ps   +792.0 ps   +5.0 ps    +6.6 ps    +3.1 ps
=======  ==========  ==========  ==========  =========  =========  =========

Setup at SS fell by 1.7 ps on the repeater chain named under ``eco_trim``, which the ECO did not
change; hold at FF fell by 0.3 ps. After the split counter, LINE_COUNT's worst bit
(``u_filter.line_count[31]``) has +150.0 ps of setup at SS, against -56.1 ps on the trial with
the 32-bit ripple.

A second ECO, in the working tree on its own rebuild of release 1.2 (build B of release run 6,
which had ended at +5.9 ps setup and +3.0 ps hold at FF) with the same commits, at 7 threads for
the patch and 3 for the hold stage, ended at setup +6.1 ps at SS and hold +4.0 ps at FF in the
flow's timing (17 hold cells, 1 trim swap). So the ECO brought both rebuilds to non-negative
slack at every corner, and the +3 ps goal of the trim was met by that one and missed by this one
by 2.2 ps, where no swap was left.

Sign-off
--------

``signoff run signoff/zfe_slice.toml`` (``make signoff``, 8 jobs, 1,324 s): ``SIGNOFF PASS``, 29
checks passed (frozen, antenna, rebuilt, levels and faults not applicable). The figures are
release 1.2's: setup +5.5 ps, hold +2.6 ps, 15,596 cells, 47.09 mW, IR drop 0.28%.

``signoff run signoff/zfe_slice.toml --release -j 4``, in the same clone from 16:43 to 17:26 UTC:
``SIGNOFF PASS``, 29 checks passed; mutants 29 of 30 at the release bar (the archive survivor
explained under Mutants in the README) and control 20 of 20.

``signoff run signoff/zfe_top.toml`` (``make signoff``, 8 jobs, 5,704 s): ``SIGNOFF FAIL``, 28
checks passed; ``routing``, ``drc`` and ``record`` failed (antenna, rebuilt and faults not
applicable).

``routing`` fails with 91 violations in ``build/signoff/zfe_top/routing/violations.txt``:

============================  ===========
rule and layer                violations
============================  ===========
Corner spacing, M2            12
Corner spacing, M3            62
Corner spacing, M4            2
EOL keep-out, M3 / M4 / M5    3 / 6 / 3
Spacing end of line, M3 / M4  1 / 2
============================  ===========

All lie in the east region (x from 1,027 to 1,054 um), where the patch's cells stand. Comparing
the nets' routes in the final DEF with release 1.2's rebuilt final DEF, 451 nets have new or
changed wires; every violation names at least one of them, 13 name two, and 78 name one changed
net and one held net. The ECO's router counted 0 violations in both of its routes. It saw each
held net as fixed special wiring; the rules that fail here are the ones that depend on the shape
of a wire's end and corner, and the check that sign-off makes sees every net as a regular routed
net. 78 of the 91 lie within 60 nm of a patch (a RECT shape that the router adds for minimum area)
on the violation's layer of one of the two nets. The held wiring is copied from each held wire
with ``dbWirePathItr``, and that iterator gives no patch: on ``_01013_``, held, the M4 patch from
1,050.860 to 1,050.921 um at y 87.708 um is not among its shapes, and the end-of-line violations
with ``_09751_`` lie at x 1,050.847 um, 13 nm from that patch's edge. So the router did not see
the held nets' patches, and routed beside them. That is not the whole cause, though. A trial in
the working tree (not committed) copied each held wire's patches into its fixed wiring too (35,908
patches on that patch), and the patch's route again ended with 0 violations; but the router's own
checker (``drt::check_drc``) over the east region (x 1,020 to 1,060 um, y 60 to 140 um) then read
115 markers on that patch's routed database, 95 of them corner spacings, against 113 on this run's
final top (80 corner spacings) and 34 on the rebuilt release 1.2 top (4 corner spacings), whose
sign-off passes, in the same box. The corner spacings come with the ECO's route whether or not the
patches are held, and the router's last iteration does not count them. The routing of the ECO stays
open.

``drc`` (KLayout on 450 of the die's 2,247 windows) finds the same faults in the GDS: 11
corner-to-corner spacings on M2 (M2.S.6), 62 on M3 (M3.S.6) and 4 horizontal spacings on M4
(M4.S.2), all between x = 1,034 and 1,049 um. So the violations are in the layout, not in the
reading of a held wire.

``record`` fails on one figure: 1,054 endpoints under timing exceptions, against 1,052 in
``runs/signoff.csv`` (release 1.2). The ECO's new registers bring two more endpoints under
exceptions; ``u_filter.count_restart`` is one, reached from ``u_config_cross.held_enable`` under
the configuration crossing's maximum delay (``reports/final.setup.rpt``); the other was not looked
up. The file is not re-recorded while the top is not signed off.

The ECO's figures as sign-off reports them against the rebuilt start (``frozen``): 151 cells
added (125 copied from the new netlist, 4 registers, 2 buffers of the patch's repair and 20 hold
cells), 165 removed, none resized, none moved, 615 nets routed again. The top has 24,734 placed
cells (3,819.7 um2, 18,267 cells after synthesis), draws 384.9 mW in the workload and has a
static IR drop of 1.07%.

``frozen`` passes (placement: 165 listed exceptions; clock tree: 4, the new registers), and so do
``slack``, ``clocks``, ``electrical``, IR drop, LVS, ``equiv``, ``rtl``, the gate-level runs and
mutants.

Own checks
----------

``make signoff``'s own steps on this run's layouts, as far as they had run when this record was
written (19:45 UTC):

- slice utilization, SLVT share and hold-buffer area: pass; the top has 10.1% SLVT cells (2,503 of
  24,734) and hold cells of 193.5 of 3,819.7 um2 (5.07%, limit under 8%);
- static IR drop at 1.25 times the peak, all pass: slice func 0.529% / 0.573% and shift 0.087% /
  0.089%, top func 1.399% / 1.441% at 423.8 mW and shift 0.742% / 0.800% (VDD / VSS), as in
  release 1.2;
- flat timing across the hierarchy, pass: setup +0.8 ps (func SS), +171.5 ps (func FF), +518.0 ps
  (shift and capture SS); hold +5.0 ps at SS, +2.3 ps (func FF) and +2.6 ps (shift and capture
  FF);
- flat clock skew, pass: ``clk`` 96.5 ps at SS and 90.8 ps at FF (release 1.2: 93.7 and 88.8 ps),
  ``apb_clk`` 63.3 and 38.0 ps, shift phases 96.5, 61.6, 62.5 and 71.5 ps at SS (limit 100 ps);
  phase 0 now has 10,489 registers; why ``clk``'s skew grew by 2.8 ps was not looked into;
- chain-and-phase description: 47 chains, no problem; written to ``doc/scan_chains.txt``, which
  is committed from this run (4,321 top flops, 4,315 of them in the top chains);
- chain check: the top's chains hold 615, 617, 617, 618, 616, 616 and 616 flops against the
  slices' phase-0 chains of 618 to 619 (within 5%); it fails on the phase share alone, 36.1%
  (10,502 of 29,063 flops on phase 0, at most 34% allowed), the one row of ``signoff/pending``;
- shift simulation of the slice: pass (219 s); the top's shift simulation, the four-state
  simulation and the top's ``signoff run --release`` (4 jobs, from 17:26; its ``routing`` had
  failed on the same 91 violations and its DRC had covered 377 of 450 windows at 19:59 UTC) had
  not ended when this record was written, and the session's stop ended them.

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, as ``scripts/timing/path_excerpts.py``
reads them from this run's sign-off reports (``make signoff``'s step ``worst paths of each
level``). The slice's table is release run 5's, line for line. Shift and capture time the same
paths.

.. table:: Worst paths of zfe_top

   =======  ======  =====  ========  ===========================================  =============================================  ===============================================================================================================================
   mode     corner  check  slack ps  startpoint                                   endpoint                                       dominant stage
   =======  ======  =====  ========  ===========================================  =============================================  ===============================================================================================================================
   func     SS      setup  0.8       ``u_peak.surface_delay[1]$_DFF_P_``          ``g_slice[1].u_broadcast_copy.q[20]$_DFF_P_``  134.2 ps, net and arc to ``wire8112/Y`` (BUFx16f_ASAP7_75t_SL)
   func     SS      hold   5.0       ``u_collector.g_slice[4].word[75]$_DFF_P_``  ``u_collector.g_slice[4].word[73]$_DFF_P_``    61.5 ps, arc CLK to QN of ``u_collector.g_slice[4].word[75]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   func     FF      setup  171.5     ``u_peak.surface_delay[1]$_DFF_P_``          ``g_slice[1].u_broadcast_copy.q[20]$_DFF_P_``  119.7 ps, net and arc to ``wire8112/Y`` (BUFx16f_ASAP7_75t_SL)
   func     FF      hold   3.1       ``u_peak.magnitude[32]$_DFF_P_``             ``u_divider.remainder[32]$_DFF_P_``            clock skew 38.7 ps (launch 439.7 ps, capture 518.8 ps, less 40.4 ps of reconvergence pessimism) over a largest stage of 36.9 ps
   shift    SS      setup  508.9     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         438.0 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   shift    SS      hold   5.0       ``u_collector.g_slice[4].word[75]$_DFF_P_``  ``u_collector.g_slice[4].word[73]$_DFF_P_``    61.5 ps, arc CLK to QN of ``u_collector.g_slice[4].word[75]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   shift    FF      setup  792.0     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         236.6 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   shift    FF      hold   3.1       ``u_peak.magnitude[32]$_DFF_P_``             ``u_divider.remainder[32]$_DFF_P_``            clock skew 38.6 ps (launch 514.3 ps, capture 606.4 ps, less 53.5 ps of reconvergence pessimism) over a largest stage of 36.9 ps
   capture  SS      setup  508.9     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         438.0 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   capture  SS      hold   5.0       ``u_collector.g_slice[4].word[75]$_DFF_P_``  ``u_collector.g_slice[4].word[73]$_DFF_P_``    61.5 ps, arc CLK to QN of ``u_collector.g_slice[4].word[75]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   capture  FF      setup  792.0     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         236.6 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   capture  FF      hold   3.1       ``u_peak.magnitude[32]$_DFF_P_``             ``u_divider.remainder[32]$_DFF_P_``            clock skew 38.6 ps (launch 514.3 ps, capture 606.4 ps, less 53.5 ps of reconvergence pessimism) over a largest stage of 36.9 ps
   =======  ======  =====  ========  ===========================================  =============================================  ===============================================================================================================================

