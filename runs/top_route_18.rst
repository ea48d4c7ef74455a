Top route 18: late clock leaves take the faster flavor
======================================================

Run top_route_18 is the routed top of release run 4 (record ``release_4.rst``, the flow of run
top_route_17 built from an empty ``build/``) with one more step in the trim ECO. It was built in a
clone whose ``build/`` was a copy of release run 4's; ``make`` ran again only the trim ECO, the
finish and the views, since no other stage's inputs had changed.

What failed
-----------

``scripts/timing/flat.py skew`` on release run 4::

    flat skew func SS: FAIL
    clk         28402 registers, arrival   690.5 to   792.6, mean   737.8, spread  102.1
      top                    u_clock_east             3399    690.5    792.6    743.2   102.1
      earliest: u_collector.head[23]$_DFF_P_/CLK 690.5
      latest:   u_divider.token_measured[9]$_DFF_P_/CLK 792.6
    Problems: 1
      clk skew 102.1 ps over 100 ps

Phase 0 read the same 102.1 ps in shift at SS (limit 100 ps); FF passed (91.2 ps). On run
top_route_16 the same script had read 92.3 ps.

Diagnosis
---------

The latest registers at SS were traced to their clock leaves on the routed top alone (a scratch
script on ``final.odb`` with its SPEF and the flow's constraints, latest arrival at each register's
clock pin, grouped by the leaf buffer that drives it; not kept). The east tap's tree has leaves numbered
up to 26, of about 20 registers each. Two of them stood apart:

==========================================  =================================  ================================
leaf buffer                                 latest register at SS (top alone)  fed by
==========================================  =================================  ================================
``clkbuf_leaf_25_clock_core_tap_east_net``  1,034.2 ps                         ``clock_delay_5126303`` (BUFx4f)
``clkbuf_leaf_24_clock_core_tap_east_net``  1,031.4 ps                         ``clock_delay_5136304`` (BUFx4f)
next leaf (``clkbuf_leaf_11_...``)          1,023.3 ps                         ``clock_delay_4736264`` (BUFx4f)
median leaf of the tree                     1,013.6 ps
==========================================  =================================  ================================

Each of the two is fed by a delay buffer that the balance put in on placement parasitics. The
leaf buffers' inputs arrived at 1,006.6 and 1,002.5 ps against 993.1 and 994.4 ps at two other
leaves of the same tree, so routing had made these branches 8 to 14 ps longer than the balance
estimated. Their registers (``u_peak``, ``u_divider`` and the synchronizers of
``u_config_cross``) set the latest arrival of ``clk`` and of phase 0. The earliest register, a
collector head behind its word gate, stayed where it was.

Fix
---

``flow/top_trim_eco.tcl`` takes in late leaves before its data trim: in each local tree of four or
more leaves, a leaf whose latest register comes more than 8 ps after the tree's median leaf takes
the faster flavor on its buffer, and on the buffer that feeds it where that drives this leaf
alone. The swaps change no footprint and no wire. They are kept only while every register behind
the leaf keeps 2 ps of hold at its outputs and 10 ps of setup at its data inputs, or what it had.
The trim ECO's log::

    Late leaf: clkbuf_leaf_9_u_archive_east.data_clk of u_archive_east.data_clk, latest register 961.6 ps against a median leaf of 945.6, now 954.9 ps (clkbuf_leaf_9_u_archive_east.data_clk)
    Late leaf: clkbuf_leaf_11_clock_core_tap_east_net of clock_core_tap_east_net, latest register 1023.3 ps against a median leaf of 1013.6, now 1016.3 ps (clkbuf_leaf_11_clock_core_tap_east_net, clock_delay_4736264)
    Late leaf: clkbuf_leaf_24_clock_core_tap_east_net of clock_core_tap_east_net, latest register 1031.4 ps against a median leaf of 1013.6, now 1021.4 ps (clkbuf_leaf_24_clock_core_tap_east_net, clock_delay_5136304)
    Late leaf: clkbuf_leaf_25_clock_core_tap_east_net of clock_core_tap_east_net, latest register 1034.2 ps against a median leaf of 1013.6, now 1024.1 ps (clkbuf_leaf_25_clock_core_tap_east_net, clock_delay_5126303)
    late clock leaves: 7 swaps
    Trim ECO: 15 cells swapped

The data trim after it made the same 8 swaps as before (7 hold, 1 setup).

Results
-------

=============================================  =====================  =====================
figure                                         release run 4          top_route_18
=============================================  =====================  =====================
flat skew ``clk`` SS / FF                      102.1 / 91.2 ps        93.4 / 87.9 ps
flat skew phase 0 SS / FF                      102.1 / 91.3 ps        93.0 / 87.9 ps
flat skew phases 1 to 3 at SS                  61.5, 62.4, 71.5 ps    61.5, 62.4, 71.5 ps
sign-off setup func SS                         +10.69 ps              +10.69 ps
sign-off hold func SS / FF                     +5.68 / +2.94 ps       +5.68 / +2.94 ps
sign-off port skew ``clk`` func SS             40.99 ps               40.83 ps
sign-off clock slew TT                         56.7 ps                55.3 ps
SLVT share, own script                         10.1 % (2,503 cells)   10.1 % (2,510 cells)
hold cells, own script                         5.12 %                 5.12 %
flow's final report: setup SS, hold SS / FF    +10.7, +3.7 / +2.9 ps  +10.7, +3.7 / +2.9 ps
=============================================  =====================  =====================

The flat skew script and ``signoff run signoff/zfe_top.toml --only clocks,slack`` were run on this
layout first; the full sign-off run with ``--record`` and the release run that followed are given
in ``release_5.rst``.
