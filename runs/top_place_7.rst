Top placements 7 and 8: the reset to the far slices
=====================================================

Run 7 placed the top RTL of 21:25 (a reworked collector and reduction, 17,855 cells of its own)
with the flow of run 6. Two kinds of path failed::

    u_reduce.chain[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  858.37  916.83  -58.46 (VIOLATED)
    g_slice[0].u_slice/rst (zfe_slice)                 658.55  693.43  -34.88 (VIOLATED)

The first runs from ``u_collector.head[17]`` through 24 cells, with a ripple of five ``MAJx2`` and
one ``OA211x2`` that drives the wire from the north band to the east region (147 ps).

The second is the core reset. ``u_core_reset.g_pipeline.stage[1]`` broadcasts to all eight slices
and sits in the middle of the south band, so slice 0 is 500 um away. The slice's timing model
asks for 223 ps of setup on ``rst``, because inside the slice ``rst`` feeds the reset logic of
several units directly, through a two-level buffer tree and up to three gates. That leaves 658 ps
for 500 um of wire, and the repeated wire needs about 600 ps.

Run 8 tried ``repair_timing -repair_tns 100`` in place of 20 on the same netlist. It made the
reset path worse (the model's setup grew to 254 ps with the new slice placement noise) and the
collector's timeout flag failed as well::

    g_slice[0].u_slice/rst (zfe_slice)                      627.38  710.52  -83.14 (VIOLATED)
    u_collector.event_timeout$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  821.11  889.30  -68.19 (VIOLATED)

``repair_tns`` went back to 20. The reset path needs the RTL: registering ``rst`` once at the slice
boundary brings its setup down to a flop's, and the top then drops one reset stage so that every
flop still leaves reset in the same cycle. A register per slice at the top, fed by the broadcast,
would serve as well.

==========================  ==========  ==========  ==========
figure                      run 7       run 8       run 9
==========================  ==========  ==========  ==========
setup WNS (ps)              -58.5       -83.1       -255.3
setup TNS (ps)              -248.1      -155.0      -483.2
failing endpoints           35          5           3
placed cells (no taps)      19,462      19,479      19,705
==========================  ==========  ==========  ==========

Run 9 placed the next RTL (21:32: the slice registers ``rst`` once more, 3,093 flops; the top has
a reset register of its own, ``u_reset_delay``, 18,292 cells). The slice closed at -1.2 ps. At the
top the slice reset left the list, and the top's own reset took its place: ``u_reset_delay.q``
sits at the east end and drives the west archive register's valid and clock gate 1 mm away
through 21 repeaters::

    Startpoint: u_reset_delay.q$_DFF_P_
    Endpoint: u_archive_west.u_data_gate.u_icg
    u_archive_west.u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  830.45 1085.72 -255.27 (VIOLATED)
    u_archive_west.out_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  859.35 1086.45 -227.11 (VIOLATED)

It is a broadcast that the flow does not move (it feeds no slice), and one cycle is too short for
a millimetre. The west archive register needs its reset from a stage of its own near the west
end, as the slices get theirs.

Hold, routing, overflow and DRC were not run.
