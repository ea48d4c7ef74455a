Top route 2: matched trunks in place of the tree builder's die-wide tree
========================================================================

Run top_route_1 lost its timing to the top's own clock tree: the tree builder's die-wide tree and
the balance's 2,270 delay buffers gave 2.16 ns of latency and about 400 ps of skew inside the core
domain. This run is the first with the planned distribution (specification, Core clock tree): the
core clock and the four phases each run as one binary tree over the eight slice positions, seven
equal stages of ``BUFx12f`` from the root to every slice mux, the core clock's mux at the root and
its trunk to a tap below and above each slice's stretch of the bands, with a run of its own to the
east region. The tree builder builds only below the taps and the clock gates, and the builder's
clone of a split clock gate gets its tree in a second session (``flow/top_local.tcl``). It used
the slice of run slice_route_7 (five scan chains) and went through ``make top-final``, then
``signoff run signoff/zfe_top.toml --only slack,clocks,electrical``.

The balance now adds 217 delay buffers (against 2,270), most of them for the four scan enable
registers, which sit at the root and are clocked as late as the registers of their phase.

=====================================  ======================  ======================
figure                                top_route_1             top_route_2
=====================================  ======================  ======================
setup func SS / TT / FF               -322.2 / -92.8 / +41.0  -24.2 / +124.5 / +172.5 ps
setup shift and capture SS            +298.6                  +516.1 ps
hold SS / TT / FF (worst mode)        -447.9 / -345.4 / -325.7  -151.8 / -138.5 / -127.4 ps
hold endpoints missing, SS            thousands               1,028 of 15,662 (capture)
clock latency, skew (sign-off)        2.16 ns, 392 ps         0.79 ns, 314 ps
clock slew at TT                      139 ps                  309 ps
port skew                             157 to 190 ps           152 ps
balance delay buffers                 2,270                   217
=====================================  ======================  ======================

What is left
------------

The hold misses are between the beat delay registers of the north band and the collector's word
registers, which stand behind eight clock gates whose registers stretch over some 300 um of the
band. A word register sees the clock through the riser, its tap's local tree, the gate and a gated
tree four levels deep, some 150 ps after the ungated registers beside it. Hold repair after the
tree stopped at its limit of 5% of the cells (1,279 buffers) and after global routing at 811 more.

The clock slew of 309 ps is at the north taps, each fed over the slice by one unbuffered wire of
about 190 um (``clock_core_tap4n/A`` 0.36 ns), and at a clone of a tap that the tree builder made
for a clock gate in the north band (0.41 ns). ``scan_clk`` met the phase counter with no buffer.

The next run feeds every clock gate from a buffer of its own beside it, which takes the gates off
the tap nets (so the builder no longer clones a tap), swaps the gates to ``ICGx4``, climbs to the
north taps through the channels with a buffer every half pitch, buffers ``scan_clk``, and allows
hold repair up to 10% of the cells.
