Release run 9: release 1.3's top laid out from its RTL
======================================================

Release 1.3's top was first built as a functional ECO on release 1.2's routed top (release runs 7
and 8). This run lays the top out from its RTL at commit 6e04f49 instead, with the status
crossing's queue of totals and its held snapshot gate in the RTL.

Clone and build
---------------

``build/`` was a link to an empty folder under ``/var/cache``. Release 1.2's slice was rebuilt
from commit 414fb11 (``make release-1.2-slice``, 8 threads, 03:49 to 04:17 UTC on 2026-12-30,
with its clock latency views). The top ran the whole flow (``make top-final``, 8 threads).

=========================  ============================================================
stage                      result
=========================  ============================================================
synthesis                  19,933 cells, 2,895 um2
floorplan                  east region 39.6 um wide at a density of 0.45
detail placement           43 row-spanning cells moved
cts (repair)               setup -693.8 ps before repair, -537.9 ps after
global route (repair)      setup -418.6 ps, TNS -1,053 ns
route                      3,311 s, 0 violations, 16 + 6 wide nets
hold ECO                   3,351 s, 1,257 hold cells, 7.79% of 4,337.9 um2; extracted
                           setup -348.0 ps, hold -74.9 ps
trim ECO                   20 swaps, setup -348.0 ps, hold -74.8 ps
finish                     245 s; views and mode constraints done at about 07:23 UTC
=========================  ============================================================

Timing is the flow's, with its SDC of all modes at once and the slow corner.

Worst paths
-----------

From ``hold_eco.setup_before.rpt`` of the hold ECO stage:

- path group of the maximum delays: ``scan_in[40]`` to ``u_status_cross.status_z[35]/SI``,
  -347.7 ps. The top's first chain began on an APB flop. In func the scan ports are timed against
  ``clk`` from the mean clock arrival, so a port reaching an APB flop falls under the 909 ps bound
  between the clocks, which ignores the capture clock's latency but not the port's.
- ``clk``: ``u_collector.head[4]`` to ``u_reduce.chain[17]`` -200.6 ps, and the same to
  ``chain[12]`` to ``chain[18]``. The reduce's tree was placed at a mean x of 1,011 um, at the
  east end of the collector (x 442 to 1,030 um, mean 652 um), pulled there by the queue of totals
  and the status crossing in the east region, so the heads at the collector's west end reach it
  over about 570 um.
- ``cfg_enable`` to the collector's word clock gates, -48 and -38 ps, and ``u_reset_delay`` to the
  filter's z and v clock gates, -38 and -22 ps.

A trial at an east region density of 0.40 (44.8 um wide) did not help: -360 ps after the tree's
repair. It was stopped there.

Sign-off
--------

``SIGNOFF_RECORD=1 make signoff`` started at 07:24 UTC. The session ended before its verdict was
read, and its logs were lost with the machine. Its ``--record`` of the top's figures had been
written into ``runs/signoff.csv``: setup slack -0.353 ns, hold slack -0.074 ns, 4,337.91 um2 of
cells, 19,878 synthesized cells, 49,151 timed endpoints, wire length 250,085 um. The power figure
of that record (8.88 mW against release 1.2's 384.9 mW) was not examined. Those figures are of a
layout that fails setup and hold; they were not committed, and the next layout replaces them.

Fixes taken into the next run
-----------------------------

- The top's chains start and end on flops of the core clock (``scan_end_roots`` in the top's
  settings, ``flow/scan_stitch.tcl``).
- The reduce registers its tree's two outputs and adds them a cycle later, with the last beat
  added straight into its plane, so the latency stays at 52 cycles and the heads have a whole
  cycle to reach the tree.
