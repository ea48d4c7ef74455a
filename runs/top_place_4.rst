Top placements 4 to 6: scan hops across the row
=================================================

The top's owner split the long stages that run 2 showed (adder tree in ``zfe_top_reduce`` through
``zfe_top_csa``, products over two cycles in ``zfe_top_filter``, the denominator over two cycles in
``zfe_top_peak``). The top then synthesized to 17,710 cells of its own with 4,163 flops, and the
logic paths of run 2 left the failing list. What remained came from the flow's scan chains.

Run 4 still moved the broadcast registers to the middle of the row after the chains had been
ordered, so their chain neighbours stayed at the east end, and the top's chains ran in strips
across the row like the slice's, so the chain that took the west end had its ports 1 mm away::

    u_config_delay.q[19]$_DFF_P_/SI    -68.82 (VIOLATED)
    scan_out[32] (output)              -41.79 (VIOLATED)

Run 5 moved the broadcast registers before stitching and turned the strips along the row, with
both ends at the east edge. A chain that reached the west archive register in its outward half
still came back from the east end of its return half, in one hop of a millimetre::

    Startpoint: u_archive_west.out_data[138]$_DFF_P_
    Endpoint: u_divider.token_measured[1]$_DFF_P_
    ... 17 wire buffers ...
     -108.3   slack (VIOLATED)

In flow mode ``scan_en`` is free, so every SI hop is timed against the 909 ps clock as well as the
5 ns shift phase. Run 6 orders the top's chains as a fan seen from the scan ports: each chain
takes a wedge of equal flop count, goes out along one half of it by distance and comes back along
the other, so the turn at the far end is between neighbours. The slice keeps its strips.

=========================  ==========  ==========  ==========
figure                     run 4       run 5       run 6
=========================  ==========  ==========  ==========
setup WNS (ps)             -82.4       -108.3      -2.4
setup TNS (ps)             -1,091.9    -256.5      -2.4
failing endpoints          59          9           1
placed cells (no taps)     19,565      19,230      19,180
=========================  ==========  ==========  ==========

Run 6 passes ``make check`` except for one target: the top's four chains hold 1,039 or 1,040
flops, 34.5 % longer than the slice chains (773), where the specification asks for 5 %. No count
of top chains meets that with 4,157 flops on them (five chains give +7.6 %, six -10.4 %).
Hold, routing, overflow and DRC were not run.
