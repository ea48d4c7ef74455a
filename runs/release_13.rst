Release run 13: the top of the summing collector, laid out as a trial
=====================================================================

This run lays out the top of commit 3887d2e, whose collector adds the slices' beats into plane sums
as they arrive instead of holding six beats of every slice, with the clock trim of commit 410bd8b
(slices lagged to the top's registers, late top registers moved ahead of their tree buffer, the
floor of the trim at 40 ps below the mean), a 40 ps margin at a slice's edge in the hold ECO, and
12 ps of room under the port skew limit. It was meant to run ahead of one ``make signoff`` from a
clean checkout and to show each stage's result before that run reached it. It found two faults in
the hold ECO, so no ``make signoff`` of one commit ran to its end (see Runs stopped).

Build
-----

The trial ran in a work tree of its own with ``build/`` a link to an empty folder under
``/var/cache``, except for release 1.2's slice, which it took from a build of commit 3bac150 on the
same machine (``make slice-link`` at 11 threads, from commit 414fb11's files). The top ran to
detailed routing at commit 3887d2e with ``NUM_CORES=11``; the files of every stage up to routing are
the same at commit 0ef9c41, so ``make signoff`` of that commit at 11 threads would route the same
top. The hold ECO then ran with the files of commit 410bd8b, again with those of commit f690b12
after the first fault, and with those of commit 0ef9c41 at 14 threads after the second.

=========================  ============================================================
stage                      result
=========================  ============================================================
synthesis                  21,731 cells, 3,061.2 um2; 4,228 flops (20,151 cells, 2,919.3 um2
                           and 4,938 flops for release run 12's RTL)
scan stitch                7 top chains of 603 or 604 flops (4,222)
cts (repair)               setup -150.1 ps and hold -177.5 ps before repair, -57.6 ps and
                           -26.6 ps after (release run 12: -215.7 ps and -107.5 ps after)
global route (repair)      setup -76.3 ps before repair, -71.8 ps after (TNS -513 ps); hold
                           -29.2 ps; no overflow (release run 12: -124.2 ps, -90.9 ps)
route                      3,158 s (beside other runs), 0 violations
hold ECO, clock trim       routed and extracted: setup -54.2 ps, hold -37.1 ps. 6 delay buffers
                           out ahead of the slice muxes; 179 registers raised by 298 buffers to
                           40 ps below the top's mean; 283 of 660 registers more than 35 ps
                           after the mean moved ahead of their tree buffer; port registers of
                           ``clk`` from 49.6 to 27.2 ps about their mean (budget 33.45 ps);
                           the slices' registers 16.2 ps before the top's at SS and 3.7 ps at
                           FF, one buffer ahead of each slice mux (-1.0 and -4.9 ps after); in
                           test, one buffer ahead of the phase inputs of slices 0 and 4
                           (18.1 / 5.2 ps before, 1.1 / -3.2 ps after); 9 tree buffers left
                           without a load removed
hold ECO, useful skew      70 changes in five rounds, setup -56.3 to +10.1 ps; 2 trim buffers
                           left without a load removed
hold ECO, hold cells       target pass 561 cells, boundary pass 1,008 cells: 1,569 hold cells,
                           5.70% of 4,377.3 um2; hold -11.3 ps on the ECO's own timing
hold ECO, route            30,320 nets routed again at 14 threads: 79,926 violations after the
                           first pass, 3,083 after the first optimization iteration, 1,028
                           after the tenth (03:10 UTC, about 45 minutes in), 2 to 50 fewer
                           each iteration from the fourth on; stopped there
=========================  ============================================================

Timing in the table is the flow's, with its constraints of all modes at once. The new collector
took the worst setup after the tree from -215.7 to -57.6 ps and after global routing from -124.2
to -71.8 ps: the drain, the beat tree and the chain of beat sums are gone, and the collector's
loop is one carry-save tree without a carry chain.

Clock trim
----------

The trim now measures the top against the slices. On release run 12 the trim brought every slice
to the earliest one and raised early top registers towards the top's own mean, and the flat skew
read the top's registers 49 ps after the slices' on the mean. A trial of the new trim on release
run 12's routed top (the files of commit 3bac150 to routing) moved the top's core-clock registers
from 644.5 to 839.8 ps (late arrival at SS) to 740.1 to 825.4 ps, where a floor of 55 ps and no
late step left 727 to 840 ps. The per-slice registers of the top (``u_beat_delay`` and
``u_broadcast_copy``) hang on the core trunk's taps beside each slice, and on that top the taps of
slices 4 to 7 came about 70 ps after those of slices 0 to 3, so the early and the late ends of the
top's spread both lie there.

Runs stopped
------------

``make signoff`` of commit 410bd8b started at 00:15 UTC in a fresh clone with an empty ``build/``.
The trial's hold ECO, running about an hour ahead of it on the same files, stopped in its boundary
pass:

::

  [WARNING STA-0363] pin 'scan_out[9]' not found.
  [ERROR STA-0100] unsupported object type Port.
  Error: top_hold_eco.tcl, 313 STA-0100

``get_nets -of_objects`` takes no port, and with the margin at a slice's edge at 40 ps the pass
reached an output port for the first time. The ``make signoff`` was stopped at 01:09 in the top's
routing; commit f690b12 finds a port's net by its database name, and a test on release run 12's routed
top (the build of commit 3bac150) put a hold cell between the drivers of ``scan_out[9]`` and ``apb_prdata[3]`` and their ports. A second
``make signoff``, of commit f690b12, started at 01:09. The trial's hold ECO then stopped in its
detailed routing:

::

  [ERROR DRT-0222] Pin clkbuf_leaf_0_clock_core_tap7n_net/Y is not visited by any guide
  [ERROR DRT-0222] Pin clkbuf_2_3__f_clock_core_tap4_net/Y is not visited by any guide
  Error: top_hold_eco.tcl, 366 DRT-0222

The late-register step had moved every register off ten tree buffers, whose nets then held their
driver alone. The second ``make signoff`` was stopped at 02:00 in the top's routing. Commit 0ef9c41
removes such buffers with their nets after the clock trim and after the useful skew; the trial's
hold ECO then removed 9 and 2 of them and routed again. A ``make signoff`` from a clean checkout
takes about four hours here, which did not fit after the second fault.

Where the trial stopped
-----------------------

The last report of the router before the trial was stopped:

::

  [INFO DRT-0199]   Number of violations = 1028.
  Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      3      0      3      0      1      0     49      0
  EOL                  0      0      0      2      0      1      0     10      0      0
  Metal Spacing        0      0      0      9      0      3      0     11      0     36
  Rect Only            9      0      0      6      0      0      0      0      0      0
  Short               74     74      0     75      0     76      0    246      9    229
  eolKeepOut           0      0      0      9      0      6      0     63      0     24

On release run 12 the same stage routed to 0 violations. The shorts come in nearly equal numbers on
M2 to M5 (74 to 76), which looks like one set of places stacked through the layers, and most of the
rest lie on M6 and M7, where the top routes its long clock and local-tree nets wide. The router's
marker file is written only at the end of the stage, so the places were not read. The trial's
changes that add wire to the clock nets are the 283 late registers moved onto the nets above
their tree buffer and the 298 trim buffers; its hold cells (1,569 against 1,255) add pins. Which of
these the shorts sit on is the first thing to read on the next run of this stage.

Not run: the trim ECO, the finish, the views, sign-off of either level, the flat timing and skew
scripts, the chain-and-phase description and every other own check on this layout. The phase
share of 35.9% (10,409 of 28,970 flops on phase 0) is counted from the scan stitch's chain lengths
and the slices' 3,093 flops, not from a chain-and-phase description.

Next
----

- Read the router's markers of the hold ECO's routing on this top and mend their cause, with the
  late-register step as the first suspect (a limit on the wire that a moved register adds, or a
  move of the whole leaf to a faster flavor instead).
- Then one ``make signoff`` (``SIGNOFF_RECORD=1 SIGNOFF_JOBS=11 SLICE_JOBS=4``) from a clean
  checkout with an empty ``build/``.
