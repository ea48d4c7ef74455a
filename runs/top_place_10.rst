Top placements 10 to 14: registers that feed the whole row
============================================================

Run 10 placed the RTL of commit 50f73a1 with six top chains. The configuration and reset now
reach each slice through a per-slice copy (``g_slice[k].u_broadcast_copy``), so the rule of run 2
(move registers that feed four or more slices) found nothing to move. The worst paths were the
top's own reset from the east end to the west archive register, as in run 9 (-281.5 ps).

Run 11 replaced that rule: after global placement, a register whose loads (seen through buffers
and inverters) spread over more than half of the core width went to the middle of the south band.
That also moved ``u_reset_delay.q``, whose hundreds of loads sit at the east end with two at the
west, and every reset path in the shared logic grew by 500 um::

    u_collector.event_mismatch$_SDFF_PP0_/D   853.85  1161.26  -307.41 (VIOLATED)

Run 12 moves a register only when at least a quarter of its loads lie on each side of the middle
of the row (``row_span_share 0.25``). That took ``u_config_delay.q[*]`` and the reset stages that
feed the per-slice copies, and left ``u_reset_delay`` at the east end. The inverter behind each
moved flop stayed behind, though: the placer had put buffers between them, so it was no longer a
direct load, and the configuration took a detour of 250 ps through it::

    u_config_delay.q[19]/QN -> 9 buffers -> _28849_ (INVx4) -> 6 buffers -> g_slice[0].u_broadcast_copy.q[19]/D
    -57.5   slack (VIOLATED)

Run 13 takes each register's output inverters from the bare netlist before global placement and
moves them with it (44 cells). Run 14 is the same flow on commit 7e6fbbb, in which the west
archive register has its own reset copy.

==========================  ========  ========  ========  ========  ========
figure                      run 10    run 11    run 12    run 13    run 14
==========================  ========  ========  ========  ========  ========
setup WNS (ps)              -281.5    -307.4    -57.5     -10.2     -12.4
setup TNS (ps)              -536.8    -64,482   -91.6     -25.8     -38.9
failing endpoints           3         451       7         6         14
placed cells (no taps)      19,714    19,779    19,721    19,705    19,671
==========================  ========  ========  ========  ========  ========

In run 14 the worst paths are ``u_collector.event_mismatch`` (-12.4 ps), the collector's word
clock gates and ``u_divider.remainder`` (-4 ps), which repair at the clock tree can take.
``make check`` passes on both levels except the chain length target: the top's six chains hold
718 or 719 flops, 7.1 % under the slice chains of 774 (the specification asks for 5 %, and the
specification records that no whole number of chains meets it). Hold, routing, overflow and DRC
were not run.
