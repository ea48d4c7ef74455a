Release run 14: the top of commit 5b1c113 again, and the hold ECO's faults that sign-off found
=============================================================================================

A ``make signoff`` of commit 5b1c113 from a clean checkout (default 8 threads) finished its layout,
and the top's sign-off failed on items outside the pending list:

- ``clocks``: clock slew at TT 320.7 ps at ``u_config_cross.cfg_enable``'s register, 110 of 4,228
  clock pins over 60 ps, in every mode;
- ``electrical``: slew at SS up to 0.52 ns at the outputs of hold cells (limit 0.32 ns), at TT and
  FF on ``cfg_enable``'s register and ``clock_gate_feed1/A``;
- ``slack``: hold at FF -6.0 ps from ``u_collector.total_sum[98]`` into ``u_reduce.sum[98]``, 3 of
  about 10,900 to 15,400 endpoints in each mode;
- ``lvs``: 4 shorts, among them VDD to VSS and arc nets into slice 4 to each other and to hold
  cells' nets; ``routing`` and ``drc``: spacing and M6 bends at x = 522 to 525 um, the west edge
  of slice 4;
- ``record``: synthesis cells, cell area and excepted endpoints against the figures recorded for
  release run 12's RTL.

This run rebuilt that layout to routing on a new machine, read the causes on it, and ran the hold
ECO again with the fixes of commits dc86f45 and 28cb885, and the trim ECO on that result. Two
further faults that this showed are mended in commits 1207ced and b18fecc, which no layout has run
yet. Neither the finish nor sign-off ran.

Build
-----

``build/`` a link to an empty folder under ``/var/cache``; ``make slice-link`` and ``make
top-route`` at ``NUM_CORES=8`` with the files of commit 5b1c113 (every stage up to routing has the
same files at commit 28cb885). Release 1.2's slice then passed its own sign-off in this build
(``signoff run signoff/zfe_slice.toml -j 4``: ``SIGNOFF PASS zfe_slice: 29 passed``, 01:40 to
02:15 UTC).

=========================  ============================================================
stage                      result
=========================  ============================================================
cts (repair)               setup -57.6 ps and hold -26.6 ps after repair (as release run 13)
route                      0 violations; extracted setup -53.9 ps, hold -37.2 ps
=========================  ============================================================

Causes
------

Each was read on this build's routed top, in scratch sessions that ran the hold ECO's steps up to
its route and measured clock slew at TT on placement estimates (the moved pins have no extracted
wire before the route), in the same way before and after.

**Clock slew.** The late-register step of commit 410bd8b moved 283 registers ahead of their tree
buffer, at most 24 to a net and at any distance: 30 went onto each root net of the reduction's
queue trees. Clock pins over 60 ps at TT went from 9 before the trim to 123 after it. With the
bounds of commit dc86f45 (the upstream driver within 20 um of the register, at most 8 a net) the
step moved 108 registers, and 9 pins stood over 60 ps after the trim: the eight slice clock pins
(65.5 to 66.6 ps extracted), which the trim ECO's faster slice mux brings under the limit, and
``cfg_enable``'s register.

**cfg_enable's register** read 325.1 ps of slew at TT on the extracted routed top before any
change. It takes its clock from the input net of slice 7's north tap, whose other ten loads stand
45 to 110 um east of it. Commit dc86f45 gives a register clock pin over 55 ps at TT a buffer of its
own beside its net's nearest load: ``clock_slew_014816``, 36.5 um from the register, took its
arrival from 830.7 to 740.9 ps at SS before routing (the new wire not counted).

**Hold cells in the channel west of slice 4.** The slices stand in a row with 10 um channels that
hold no rows, and the arc from slice 3 to slice 4 (``arc_data[4]``, 256 bits) runs across one on
M6 between the two slices' pins. Before the ECO its endpoints read +31.3 ps of hold (the target is
4 ps), so only the 40 ps margin of the second pass gave them cells: 156 in all, legalized at the
channel's ends, 109 of them 30 to 73 um from their pins. Commit dc86f45 takes out a hold cell
more than 30 um from its loads; the hold ECO of that commit on this top then kept 49 cells on the
arc (counted in a scratch session of the same steps), and its route stood at 41 shorts, all on M6, after 41 iterations (8.5 minutes an iteration by
then), where it was stopped at 04:23 UTC. Commit 28cb885 gives a path from slice to slice the
target alone: the margin pass took 848 cells instead of 1,006, none on an arc.

**Hold into u_reduce.sum[98].** The endpoint had 27.9 ps of setup, too little for a hold cell at
its pin, so the ECO left it. Commit dc86f45 puts such a cell at the first load pin after the
launching register, if the setup there allows: two cells ahead of the adder's input from
``u_collector.total_sum[98]`` (614.3 ps of setup there) and one ahead of
``u_collector.owed[2]``. The ECO's own hold then read +0.6 ps at worst after the target pass.

**Route violations passed on.** The hold ECO's stage ended whenever every net was connected, so a
route that ended with shorts reached sign-off. Commit dc86f45 fails the stage unless the router's
last count of violations is zero.

Hold ECO of commit 28cb885 on this top
--------------------------------------

=========================  ============================================================
step                       result
=========================  ============================================================
clock trim                 1 clock slew buffer; 6 delay buffers out ahead of the slice muxes;
                           171 registers raised by 288 buffers; 108 of 650 late registers
                           moved; port registers of ``clk`` within 27.2 ps of their mean; 8
                           lag buffers (func) and 2 (test, phase 0); 3 buffers without a
                           load out
useful skew                64 changes in five rounds, setup -57.6 to +10.0 ps
hold cells                 target pass 605, margin pass 848: 1,453 cells, 5.55% of the cell
                           area; none more than 30 um from its loads; hold +0.6 ps, setup
                           +10.0 ps on the ECO's own timing
route                      in a scratch build at 7 threads, beside the same stage at 8 threads
                           in the main build: 8,933 violations after optimization iteration
                           0, then 1,472, 1,033, 97, 62, 62, 11, 11; 6 (Rect Only on M4)
                           from the 8th to the 34th, 3 after the 35th, 0 after the 36th
                           (about 40 minutes); the stage's check read 0
extracted                  setup -95.4 ps, hold -9.8 ps: ``cfg_enable``'s register clocked
                           149 ps earlier than before the ECO (830.7 to 681.4 ps at SS) by its
                           slew buffer, and its paths into ``u_collector.got`` and ``owed``
                           behind the hold cells that this took (-95.4 to -11.6 ps)
trim ECO                   8 late leaves swapped; clock slew: only slice 0's mux swapped
                           (65.9 to 56.3 ps at TT), the other seven slice clock pins left at
                           65.5 to 66.3 ps (limit 60 ps), since a slice kept 40 ps above the
                           floors; 10 hold and 20 setup swaps: setup -2.5 ps, hold +3.3 ps in
                           the flow's timing. A second run of the stage with the plain floors
                           for a slice over the limit (commit b18fecc) swapped all eight
                           muxes: 55.9 to 56.7 ps
=========================  ============================================================

The same stage at 8 threads in the main build (the release's thread count) gave the same count
after every iteration, to 0 after the 36th.

**cfg_enable's arrival.** The buffer of commit dc86f45 took the long branch's wire delay off the
register's clock along with its slew. Commit 1207ced puts delay buffers ahead of it while the
register's arrival at SS lies more than 10 ps before the old one; a trial of the clock trim on
this routed top put five there (827.1 ps before routing).

**Slice clock slew.** The trim ECO's slew step keeps, for a slice on the net, 40 ps above its hold
and setup floors (the margin for flat timing); the faster mux brings the slice's outputs earlier,
so seven of eight swaps were refused. Over sign-off's limit of 60 ps a slice now keeps the plain
floors (commit b18fecc).

Not run on this layout: the finish, the views, the top's sign-off, the flat timing and skew
scripts, the chain-and-phase description and the other own checks. No layout has run the files of
commits 1207ced and b18fecc from the hold ECO on.

Next
----

- One ``make signoff`` of the current commit (``SIGNOFF_RECORD=1``, which renews the top's
  recorded figures for the new RTL) from a clean checkout with an empty ``build/``: the top's
  layout to the hold ECO takes about 2 hours at 8 threads here, the hold ECO about 70 minutes, and
  the top's sign-off about 75 minutes after the slice's.
- Read its hold ECO's extracted setup on ``cfg_enable``'s paths and the trim ECO's slew lines
  before sign-off starts.
