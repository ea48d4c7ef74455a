Top routes 4 and 5: the balance to the slices' real insertion, raised to the latest, held from repair
=====================================================================================================

Run top_route_4 is the top of run top_route_3 with a new clock balance (``flow/top_balance.tcl``)
and the clock network held from timing repair (``flow/clock_network.tcl``), built from the tree
stage through ``make top-final`` (the route stage 45 minutes on 6 threads, no overflow) and timed by
``signoff run signoff/zfe_top.toml --only slack,clocks,electrical``. The analysis below was made
with short OpenROAD sessions on the routed and balanced databases (func and shift constraints,
one corner a session, clock ports driven as sign-off drives them); those scripts are not part of
the project.

What the analysis of top_route_3 found
--------------------------------------

- The slice insertion that the balance aimed at, 313.4 ps at SS, came from the slice's own
  report, which counts the port driver of the slice's constraints. Measured like the timing
  models (one corner a session, no driving cell on the clock port) it is 254.6 ps at SS and
  160.2 ps at FF, so the top's registers were balanced some 59 ps late at SS.
- Setup repair after the balance swapped 18 trunk and delay buffers to SLVT and the east clock
  mux to SLVT at routing, which moved whole branches by up to 90 ps.
- The balance brought taps, leaves and gates up to the median of their means and left the later
  half late; its delay rounds also overshot (145 ps for 44 ps asked on one gate feed), since the
  first buffer ahead of a pin adds less than the later ones and the estimate of the delay per
  buffer was taken from it. The top's registers spread over 160 ps at SS.

Changes
-------

- Slice insertion per corner from ``VIEW=latency`` sessions of ``flow/views.tcl``
  (``build/zfe_slice/zfe_slice_SS.latency`` and ``_FF.latency``), which the balance reads.
- Taps, gate feeds, leaves and clock gates are brought up to the latest of their means; delay
  rounds take the delay per buffer from the last round's buffers alone and round the count down.
- A domain's gap to the slices is split between SS and FF (the delay buffers run about 0.6 times
  as fast at FF as at SS).
- Every clock-driving cell is dont_touch for repair, and released around repair_design and
  global_connect.
- repair_design after global routing works with a 25% slew margin.

Result (sign-off, top_route_4 against top_route_3)
--------------------------------------------------

=====================================  ===========================  ===========================
figure                                 top_route_3                  top_route_4
=====================================  ===========================  ===========================
setup func SS                          -38.2 ps (5 endpoints)       -45.8 ps (8 endpoints)
hold func SS / TT / FF                 -67.2 / -84.6 / -96.9 ps     -36.9 / -61.6 / -72.6 ps
hold func endpoints missing, FF        1,372                        1,427
hold shift SS / TT / FF                -89.3 / -104.6 / -113.0 ps   -90.6 / -102.0 / -106.1 ps
port skew SS / TT / FF                 115 / 108 / 105 ps           82.8 / 76.8 / 72.7 ps
clock slew at TT                       55.6 ps                      49.1 ps
slew over the limit                    10 pins (0.45 ns)            2 pins (0.36 ns)
hold buffers (own script)              7.77 %                       7.72 % (4,046 BUFx2)
=====================================  ===========================  ===========================

The top's registers now spread over 54 ps at SS (func, extracted), against 160 ps. They still came
some 60 ps after the slices' at both corners, because the estimate that the balance works on
errs differently on the two sides:

- from the balance's placement estimate to the extracted top, the slices' clock pins came 73 ps
  sooner at SS and 42 ps at FF: the trunk to them read about 8 fF a 64 um segment against 13 fF
  estimated; the top's own registers came only 33 ps and 10 ps sooner on their mean, the west
  region's 118 and 69 ps, and in test the APB registers 66 ps sooner at FF against 5 ps for the
  east region's;
- the balance's own session drove the clock ports ideally, while the constraints and sign-off
  drive them by a BUFx2.

The west archive registers, whose long clock path sped up most, are the 257 port registers over
the port-skew limit. The worst hold paths at FF are the slice outputs into the beat and east
archive registers, and in shift the APB registers into the core's, where the two trees share
only the ``clk`` port and the shift phase's trunk: with the 5% derate each way that the
specification asks for, every path between the slices and the top, and between the APB and core
trees, needs some 40 ps at FF and 70 ps at SS of data delay beyond the skew, which only hold
cells give.

A first version of the hold ECO (``flow/top_hold_eco.tcl``, on extracted parasitics, flow
constraints, both corners), run on this database without an area limit, took the flow's hold
from -107.1 ps to +2.5 ps in its insertion rounds with 4,622 more hold cells, some 12% of the
cell area more; with the limit of 8% it could add 84. That test was stopped in routing: routing
only the changed nets over incremental global routes gave the router hundreds of thousands of
violations and broken nets, so the script now routes every signal net again.

Run top_route_5
---------------

Run top_route_5 took the next three steps from the same placed top (``make top-final``, routing
on 7 threads, then ``signoff run signoff/zfe_top.toml --only slack,clocks,electrical``):

- the balance drives the clock ports by the BUFx2 of the constraints, and balances each domain
  before or after the slices by the difference that routing made on top_route_4 (east 40 / 32 ps
  before, west 45 / 27 ps after, APB in test 35 / 20 ps after, at SS / FF);
- hold repair after the tree and after global routing may use the platform's hold cells (HB*),
  which give about 2.7 times the delay of a BUFx2 at FF for 1.4 times its area;
- repair_design after global routing cuts wires at 120 um.

=====================================  ===========================  ===========================
figure (sign-off)                      top_route_4                  top_route_5
=====================================  ===========================  ===========================
setup func SS                          -45.8 ps (8 endpoints)       -53.3 ps (286 endpoints)
hold func SS / TT / FF                 -36.9 / -61.6 / -72.6 ps     -1.5 / -1.1 / -17.6 ps
hold func endpoints missing, FF        1,427                        136
hold shift SS / TT / FF                -90.6 / -102.0 / -106.1 ps   -28.1 / -20.2 / -43.4 ps
hold shift endpoints missing, FF       1,509                        473
port skew SS / TT / FF                 82.8 / 76.8 / 72.7 ps        22.9 / 17.3 / 22.6 ps
clock slew at TT                       49.1 ps                      57.9 ps
clock latency, clock skew              0.87 ns, 214 ps              0.93 ns, 123 ps
slew over the limit                    2 pins (0.36 ns)             4 pins (0.34 ns)
hold cells (own script)                7.72 %                       9.74 % (3,765 HB4xp67)
=====================================  ===========================  ===========================

``clocks`` passes on top_route_5 (its only failure is the pending row, which asks to be removed).
Hold is nearly closed in func, but the hold cells are over the 8% of the cell area that the
specification allows, and setup broke on 286 endpoints (``u_reduce.sum`` to ``u_peak``). The
repair after the tree put in 1,824 hold cells (5.09%) on placement parasitics; the repair after
global routing reported 110 insertions but put in 1,941 more cells, chasing misses on
global-route parasitics, which read every clock some 100 ps later than extraction and unevenly.
The next run therefore drops hold repair after global routing and mends hold on the extracted
top by an ECO within the area allowed (``flow/top_hold_eco.tcl``).
