Slice routes 2 to 5: port delays from the tree's parasitics, leaf clusters, hold margins
========================================================================================

Route 1 missed setup on the configuration inputs by 3.5 ps and port skew by 10 ps. Both came
from the clock tree as the timer saw it. Routes 2 to 5 each changed one thing, and every one was
taken through ``make slice-final`` and the same sign-off checks as route 1.

Port delays (route 2)
---------------------

The SDC counts every port delay from the clock pin whose arrival is the registers' mean
(``at_mean_arrival``). The flow read it straight after the tree was built, before any clock
parasitics, and after global route before ``estimate_parasitics -global_routing``, so the reference
pin was chosen from ideal wires. On global-route parasitics the hold repair then saw the
``in_threshold`` registers clocked 115 ps after their reference (270 ps against 155 ps at FF) and
put ten ``BUFx2`` on each ``cfg_threshold`` input, which cost 280 ps at SS::

    0.5800    0.8841 v input external delay
    ...       (ten hold buffers, 28 ps each)
    0.0002    1.1686 v in_threshold[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -0.0035   slack (VIOLATED)

Every stage now estimates or reads the parasitics first and then sources the SDC (after the tree,
after the SRAM taps, after global route, and after the SPEF at the end). Global-route hold before
repair went from -29.8 ps to -4.6 ps.

Leaf clusters (route 2)
-----------------------

The tree builder's own choice (clusters of 20 within 50 um) left leaves on long thin wires.
``clkbuf_leaf_76_clk_regs`` took 88 ps at SS for 9.8 fF, and 36 port registers were up to 55.5 ps
from the mean (limit 45.45 ps). Clusters of at most 10 sinks within 25 um with ``-balance_levels``
brought the port skew to 31.3 ps.

Hold margin at global route (routes 3 to 5)
-------------------------------------------

Route 2 repaired hold at global route with no margin, and extraction put the archive inputs 2 to
7 ps under zero (``arc_in_data[54]`` to ``u_archive.arc_out_data[54]``). Those registers sit behind
the archive's clock gate, about 20 ps after the mean. With a 10 ps margin (route 3) 10 endpoints
still missed by up to 2.6 ps::

    fail hold/func/SS: -0.002593 ns (at least 0), arc_in_data[189] to u_archive.arc_out_data[189]$_DFF_P_/D

A 20 ps margin on every endpoint (route 4) passed, but added 2,293 buffers and took the hold
buffers to 10.1 % of the cell area, over the 8 % target. Route 5 keeps 10 ps everywhere and gives
the input ports 12 ps more by a temporary ``-min -12`` input delay during the repair, after which
the SDC is read again.

Results
-------

Sign-off figures, in ps. The func hold figures equal those of shift and capture in every run.

==============================  =========  =========  =========  =========  =========
figure                          route 1    route 2    route 3    route 4    route 5
==============================  =========  =========  =========  =========  =========
setup WNS func SS               -3.5       28.1       26.3       29.4       25.3
setup WNS func TT               119.9      135.1      134.6      132.2      131.9
setup WNS func FF               185.1      187.7      188.6      186.1      186.2
setup WNS shift, capture SS     214.8      250.9      248.3      247.9      249.1
hold WNS SS                     15.4       -7.4       -2.6       12.4       10.4
hold WNS TT                     13.8       -1.8       3.3        13.4       11.4
hold WNS FF                     5.1        -6.2       -1.3       8.8        5.1
port skew (limit 45.45)         55.5       31.3       31.2       31.3       31.5
clock skew                      75.1       55.5       55.9       55.6       55.7
clock slew at TT (limit 60)     31.3       35.2       34.4       34.7       35.2
hold buffers after route        1,958      1,261      1,378      3,552      1,672
hold buffer area share (%)      5.9        3.8        4.2        10.1       5.0
cell area (um2)                 2,433.1    2,401.9    2,410.5    2,569.0    2,431.9
==============================  =========  =========  =========  =========  =========

Route 5 is the current flow. Its sign-off run (placement, macros, grid, routing, antenna,
slack, clocks, electrical) passed every check, antenna being not applicable on ASAP7. Global route
had no overflow (14.2 % of the resources used) and detailed route ended with no violation in every
run. Route 5 has 15,751 cells, 55.2 % utilization and 145,607 um of signal wire. The SRAM clock
offsets are unchanged since route 2: 20.9 to 41.8 ps ahead of the registers' mean at FF and 47.4
to 83.1 ps at SS, with ``g_plane[0].u_line_buffer.u_ram_b`` the smallest.

Drc, lvs, power, ir, crossings and the timing-constraint checks (sdc, constrained, exceptions) were
not run on the routed slice. The slice views still come from the placed database.
