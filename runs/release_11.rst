Release run 11: release 1.3's top with the east riser
======================================================

This run lays release 1.3's top out again from the RTL of commit ae1bbab, with the flow of commit
dedd24a, which took in the fixes of release run 10 (``runs/release_10.rst``): a riser buffer at
the centre of the east region's clock loads (``flow/top_cts.tcl``), hold cells at output ports and
at a held clock gate's enable (``flow/top_hold_eco.tcl``), and the clock gate enable nets held by
their database objects during hold repair (``flow/top_repair.tcl``).

Build
-----

``build/`` was a copy of release run 10's (``/var/cache``), so synthesis, floorplan, placement
and scan were taken from run 10 unchanged (their inputs' content was the same), and ``make
top-final`` (8 threads) redid the top from the clock tree on, from about 03:15 to 05:36 UTC on 2026-12-31.
Release 1.2's slice is the one of run 10, rebuilt from commit 414fb11.

=========================  ============================================================
stage                      result
=========================  ============================================================
tree                       62 s; east riser at (1043.6, 115.6) um with 22 loads
balance                    401 s
cts (repair)               setup -539.9 ps and hold -266.9 ps before repair, -155.6 ps and
                           -114.8 ps after (placement parasitics); 33 enable nets held; hold
                           repair stopped at its buffer cap (RSZ-0060), 407 s
global route (repair)      setup -125.0 ps before repair, -87.2 ps (TNS -375 ps) after; hold
                           -86.2 ps; no overflow
route                      3,598 s, 0 violations
hold ECO                   3,781 s. Routed and extracted: setup -54.0 ps, hold -33.5 ps (TNS
                           -1.7 ns; run 10: -87.6 ps, -35.3 ns). Clock trim: 144 registers
                           raised by 146 buffers (run 10: 698 by 1,174), 3 delay buffers out
                           ahead of the east archive's gate. Useful skew: setup +10.1 ps.
                           951 hold cells, both passes ended (hold +2.7 ps, no cell left
                           over), hold cells 4.15% of 4,167.9 um2. After its route, extracted:
                           setup +11.6 ps, hold -1.1 ps (one endpoint)
trim ECO                   7 swaps (5 for hold); setup +11.6 ps, hold +3.3 ps
finish                     235 s; 26,406 placed cells, 4,167.9 um2; the flow's electrical
                           report lists no violation
=========================  ============================================================

Timing in the table is the flow's, with its constraints of all modes at once.

Sign-off
--------

A copy of ``scripts/signoff.sh`` without the slice's sign-off ran from 05:40 UTC in the same
``build/``: views, layout pictures, the top's ``signoff run`` on 11 jobs with ``--record``
(05:44 to 07:06 UTC; DRC done 4,662 s after the start) and the own checks beside it. It ended
``SIGNOFF FAIL zfe_top (not signed off): 27 passed; failed: clocks, levels``. ``slack`` passed in
every mode and corner (setup +11.6 ps, hold +3.3 ps), and so did ``electrical``, LVS, DRC (450 of
2,247 windows), routing, equivalence, crossings, the bench (17 of 17), the gate-level runs (24 of
24), mutants, power and IR drop. Its failing lines:

::

  FAIL  clocks       13 of 18 items passed
        fail port_skew/func/SS/clk: 0.063616 ns (at most 0.04545),
             u_archive_east.out_data[93]$_DFF_P_/CLK at 0.6888, mean 0.7524;
             254 of 558 port registers over
        fail slew/func/TT: 68.314 ps (at most 60), g_slice[3].u_beat_delay.stage[16]$_DFF_P_/CLK;
             1 of 4938 pins over
        fail port_skew/func/TT/clk: 0.0499 ns (at most 0.04545),
             u_archive_east.out_data[93]$_DFF_P_/CLK at 0.5213, mean 0.5712; 53 of 558 over
        (the slew line again in shift and capture)
  FAIL  levels       0 of 1 items passed
        fail zfe_slice: no run of its own has judged this GDS; see 'signoff help levels'

``levels`` and the power of the slices come from a sign-off of the slice in the same build
folder. Run 10's slice sign-off stood in run 10's folder, and this folder was copied from it
without its ``signoff/`` folder, so ``levels`` failed and ``power`` and ``ir`` took each slice's
power from its Liberty view alone (power figure 8.33 mW against 387.15 mW on run 10, where each
slice counted with its own run's 47.09 mW). The slice's ``signoff run`` was then run in this folder (10 jobs, 07:08 to 07:28 UTC) and
ended ``SIGNOFF PASS zfe_slice: 29 passed``; ``signoff run --only levels`` on the top then passed
``levels`` (a partial run, no verdict). ``signoff run --only power,ir`` then passed both, with each slice counted at its own run's
47.09 mW: 385.07 mW (a partial run, no verdict). The top's full run was not repeated.

Figures (``--record``): setup slack +0.011639 ns, hold slack +0.003338 ns, 4,167.9 um2 of cells,
20,142 synthesized cells, 49,264 timed endpoints, 242,930 um of wire. They were not committed, as
the layout fails sign-off; ``runs/signoff.csv`` keeps release 1.2's.

Own checks: passed the slice utilization (53.81%), SLVT share (7.8% slice, 12.5% top), hold-cell
area (4.53% slice, 4.15% top), static IR drop at 1.25 times the peak (top func 1.400% / 1.441%,
shift 0.744% / 0.766%, VDD / VSS), the chain description, both shift simulations (the top's 47 chains and 29,676 flops in 2,863 s) and the four-state
simulation. The path excerpt script (``scripts/timing/path_excerpts.py``) failed: it could not
read ``capture/SS/hold.rpt``, whose worst path lacks a row at 0.1564 ns.
Failed:

- flat timing: func SS setup -9.3 ps on 11 paths from ``pix_plane0`` into slice 7's input
  registers (``in_pixel``); func FF hold +2.6 ps, shift and capture pass at both corners. Each
  failing path has three HB1 hold cells of the hold ECO (29 to 35 ps each at SS) ahead of the
  slice's pin, put in against the slice's timing model;
- flat clock skew (limit 100 ps): ``clk`` 119.7 ps SS, 109.0 ps FF; phase 0 119.7 ps SS,
  111.5 ps FF; phases 1 to 3 within 65.0 ps;
- the chain check: phase 0 carries 37.5% of the flops (11,119 of 29,680; at most 34.0%), and the
  top chains hold 704 or 705 flops against the slices' 618 or 619 (+14%, at most 5%).

Causes
------

**Port skew.** The hold ECO's clock trim (``flow/clock_trim.tcl``, ``trim_gates``) took three
delay buffers, 18.9, 19.0 and 19.8 ps at SS, off the feed of the east archive's clock gate, since
its registers were 31.3 ps short of the hold target with the margin for a slice's edge. It weighs
setup into the registers and hold at the ports, but not the port registers' skew, so the east
archive's 256 output registers moved 57.7 ps earlier at SS and sit 63.6 ps before the mean. Its
hold cells now had room (4.15% of the area against 8%), so hold cells alone would have served.

**Clock slew at one pin.** ``g_slice[3].u_beat_delay.stage[16]``'s clock pin reads 68.3 ps at TT;
its tree was not examined in this run.

**Chain lengths and phase share.** As in release run 10: the queue of plane totals added about
620 chain flops to the top, whose port list gives it seven chains.

Fixes for the next layout
-------------------------

- ``trim_gates`` to keep a gate's registers within the port skew limit of the mean at SS and TT
  when they are port registers, leaving the rest of their hold to the hold cells.
- The boundary margin at a slice's edge to weigh setup on flat timing's terms, or the pixel inputs
  of slice 7 to keep 10 ps more setup reserve.
- The chain lengths need an eighth top chain, which is a change of the port list.
