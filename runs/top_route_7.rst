Top routes 7 to 10: one core trunk for the slices and the top
=============================================================

On run top_route_6 the paths between a slice and the top's registers shared only the ``clk`` port:
the slices took ``clk`` from a trunk of their own, beside the core trunk that starts behind the
core clock mux. In test the APB's registers and the core's shared only the phase counter's output.
The 5% derate each way of sign-off then cost each such path about 70 ps at SS and 40 ps at FF of
data delay, and the hold cells reached the area allowed (8%) before those paths were mended.

Run top_route_7
---------------

Changes after placement, against run top_route_6 (``flow/top_cts.tcl``, ``flow/top_balance.tcl``,
``flow/clock_network.tcl``, ``flow/top_route.tcl``):

- one core trunk: each slice mux takes ``clk`` from the core trunk at its second split, beside a
  branch buffer that feeds the top's taps of the two stretches there; the west mux hangs off the
  first second split; the APB mux takes phase 0 from the last buffer of the core trunk's east run.
  The slices' own ``clk`` trunk is gone. Each mux still passes ``clk`` (or ``apb_clk``) in func
  and its phase in test;
- the flow's constraints time every clock at once, so the muxes' inputs on the core trunk stop
  the clock that the mux never passes (``set_clock_sense -stop_propagation``). Without that, the
  first try of this run read setup at -4.1 ns after the tree, on APB paths timed against ``clk``,
  and was stopped;
- the balance closes the core domain's gap to the slices below the trunk (at the branch buffers
  and the head of the east run) in func and behind the core mux's phase input in test, one domain
  at a time; the core domain takes no delay behind its mux;
- shared delay: where every branch of a trunk or tree buffer starts with delay buffers, the
  shortest chain's count moves up ahead of that buffer. 138 delay buffers fewer, among them six on
  each of the 17 branches behind the east run's last buffer;
- ``cfg_enable``'s register takes its clock at the input of the east region's tap (useful skew,
  108 ps at SS ahead of its leaf as estimated);
- repair after global routing with a slew margin of 40% (was 25%).

The balance, repair, routing, hold ECO and finish ran through ``make`` at 5 and 6 threads.

=====================================  ===========================  ===========================
figure (flow's own timing)             top_route_6                  top_route_7
=====================================  ===========================  ===========================
before repair, setup / hold            -446.2 / -212.7 ps           -435.4 / -165.3 ps
after repair, setup / hold             -82.7 / -89.8 ps             -26.2 / -0.0 ps
hold cells put in by repair            1,824 HB4                    3,084 HB4, 213 buffers
global route after repair, setup       -64.9 ps                     -53.3 ps
routed, extracted: setup / hold        -43.2 / -75.9 ps             -27.2 / -64.8 ps
routed, extracted: hold TNS            -36,988 ps                   -1,990 ps
=====================================  ===========================  ===========================

The routed top missed hold by 2.0 ns in all where run top_route_6 missed it by 37 ns, but repair
had already put in 3,297 cells (its cap of 7% of the instances did not stop it), 8.60% of the cell
area, so the hold ECO had no room and put in none.

Sign-off, ``--only slack,clocks,electrical`` (4 jobs):

- setup func SS -16.8 ps, 7 endpoints (``u_collector.head`` into ``u_reduce.chain``); was -45.8 ps
  on 22 endpoints;
- hold func SS / TT / FF -56.2 / -39.8 / -28.0 ps on 41 / 50 / 79 endpoints, and in shift and
  capture -38.4 / -24.8 / -41.1 ps on 56 / 56 / 268 endpoints. The worst are the ports
  ``arc_in_data`` into the west archive register, whose registers came late (below) and whose
  input budget counts from the mean clock arrival with -min 0;
- electrical: two pins at 0.334 ns of slew at SS against 0.32 ns (were four at 0.337 ns), both on
  nets from the north to the south band across a slice at its channel, with no row for a buffer;
- clocks: one clock pin at 63.3 ps of slew at TT against 60 ps, at the end of a leaf net of the
  local tree of tap 7n that spans 88 um.

Own scripts on this layout: hold cells 8.60% (FAIL, limit 8%), SLVT 11.4%. Flat timing: setup
-16.8 ps; hold func SS / FF -63.4 / -49.2 ps (44 / 178 endpoints), shift SS / FF -40.8 / -28.9 ps
(65 / 349). Flat skew, with ``cfg_enable``'s register reported apart as a designed early clock
(107 ps before the mean at SS): ``clk`` 101.1 ps at SS and 75.6 ps at FF; shift phase 0
121.9 / 93.3 ps, phase 3 108.1 / 87.7 ps (slice 7 came 60 ps after slice 3, one delay buffer of
the phase balance and routing). Counted with that register, ``clk`` spread over 147.2 ps at SS.

What it decided: one trunk works (hold TNS down by a factor of 18, setup better by 29 ps), and the
remaining costs are the hold cells that repair puts in on placement estimates, and the offsets
from estimate to routed top, measured here again for the new structure: in func the core's
registers came 3 / 9 ps later (SS / FF) than estimated against the slices' and the west region's
33 / 7 ps sooner; in test the core's 41 / 45 ps later, the west region's 55 / 23 ps sooner and the
APB's 17 / 31 ps later.

Run top_route_8
---------------

Run top_route_7 with these changes: the routed offsets above in the balance; hold repair after the
tree without margin and to at most 4% of the instances (it put in 1,039 cells), leaving the hold
ECO after routing its room; after the last legalization, nets from the north to the south band
across a slice and local-tree nets over 80 um of half perimeter are routed at double width and
spacing (14 and 9 nets). A first try assigned the rule right after repair, when repair's buffers
still stood over the slices, found no such net, and was stopped.

Repair after the tree put in 1,039 cells (stopped at its cap, RSZ-0060) and the hold ECO 2,839
more in two rounds, which mended every hold miss that the flow saw (7.41% of the cell area). The
routed top read setup -20.8 ps and hold -39.3 ps (TNS -11.3 ns) before the ECO.

Sign-off, ``--only slack,clocks,electrical`` (6 jobs): setup func SS -21.8 ps (2 endpoints);
hold passed in func at SS, TT and FF; in shift and capture it missed by 37.2 / 20.1 / 31.9 ps at
SS / TT / FF (171 / 146 / 193 endpoints), all at input ports (``apb_pwdata`` into the APB
registers, ``pix_valid`` into slice 7). The flow's constraints give those ports a budget only in
func, so the ECO never saw them in test. Slew was still over on the two crossing nets: the
``create_ndr`` call had taken layer:value pairs, which it reads as layer ranges, and the rule fell
back to the default width (the log warned ODB-1009). A hold cell before a slice pin stood at the
slice's origin, 80 um from the pin, and drove it at 0.343 ns.
Own scripts: hold cells 7.41%, SLVT 9.4%; flat timing setup -52.9 ps (top into slice 2's
``in_valid``), hold func SS / FF -6.0 / -21.0 ps, shift -34.9 / -23.4 ps; flat skew ``clk``
132.6 ps at SS.

Run top_route_9
---------------

Run top_route_8 from the repair after the tree, with three fixes: the flow adds the ports' test
budgets beside the func ones when it times every clock at once (``flow/clock_network.tcl``); the
wide-wire rule is written as layer range and value (``-width {M2:M7 *2}``), and the stage fails if
it is not double width; the hold ECO puts each cell beside the endpoint's pin, not at the
endpoint instance's origin. Repair after the tree put in 1,039 cells; the hold ECO put in 2,987
in two rounds (7.68% of the cell area) and left one endpoint 1.8 ps short for lack of setup
slack. The flow's extracted timing read setup -19.6 ps and hold -42.2 ps (TNS -13.4 ns) before the
ECO, and -20.9 / -1.1 ps after it and its routing. Ran through ``make`` at 7 threads.

=====================================  ===========================  ===========================
figure (sign-off unless marked)        top_route_6                  top_route_9
=====================================  ===========================  ===========================
setup func SS                          -45.8 ps (22 endpoints)      -20.9 ps (5 endpoints)
setup func TT / FF                     +142.4 / +194.9 ps           +170.9 / +216.1 ps
hold func SS / TT / FF                 +1.0 / +1.9 / -17.3 ps       +3.4 / +2.5 / -1.1 ps
hold endpoints missing, FF             148                          2
hold shift SS / TT / FF                -39.6 / -22.7 / -45.2 ps     +3.4 / +2.5 / -1.1 ps
hold shift endpoints missing, FF       519                          2
slew over the limit                    4 pins (0.337 ns)            none
hold cells (own script)                7.90 %                       7.68 %
SLVT share (own script)                10.4 %                       9.3 %
flat timing, setup                     -45.8 ps                     -20.9 ps
flat timing, hold func SS / FF         -10.9 / -39.2 ps             -6.5 / -21.8 ps
flat timing, hold shift SS / FF        -53.8 / -45.2 ps             -8.1 / -17.5 ps
flat skew clk, SS / FF                 108.5 / 81.2 ps              131.6 / 85.7 ps
flat skew shift phase 0, SS / FF       116.6 / 91.9 ps              113.6 / 83.6 ps
IR drop at 1.25 x peak, func / shift   1.438 / 0.795 %              1.438 / 0.840 %
=====================================  ===========================  ===========================

Flat skew counts ``cfg_enable``'s register apart on top_route_9 (122.6 ps before the mean at SS,
47.4 ps at FF), as a designed early clock. As routed, slices 0 to 3 come about 30 ps after slices
4 to 7 at SS, which the balance's estimate did not show, and the west region's first reset delay
stage is the earliest register (644.1 ps at SS); together they set the 131.6 ps.

The remaining setup misses are the collector's word registers of slice 1 into the reduce chain
(the capturing gate copy's registers take their clock some 116 ps before the launching gate's) and
``cfg_enable`` into the collector's gate of slice 1 (-9.0 ps). The two hold misses (-1.1 and
-0.5 ps at FF) are beat delay registers into the collector and the reduce chain, which the
routing after the ECO moved. The flat hold misses at FF (428 endpoints at the slices' ports) are
passed by sign-off on the slice's timing model: model and flat netlist disagree there by up to
22 ps, which is open.

Sign-off of top_route_9
-----------------------

The full ``signoff run signoff/zfe_top.toml --record`` (8 jobs, 37 minutes) read ``SIGNOFF FAIL``:
26 checks passed, among them LVS, ``clocks`` (clock slew 46.8 ps at TT, port skew 16.7 ps at FF),
IR (1.07% VSS, 1.03% VDD at 383.8 mW), equivalence with the new clock wiring, the gate-level runs
(20 of 20), mutants, grid and routing. ``slack`` was open on the pending list (the figures above).
``electrical`` passed every figure and failed only because its pending row was still listed; the
row is removed. ``drc`` failed with 44 markers of M4.W.3 and 4 of M5.W.3 in the 450 windows drawn
(at 1052, 70 and 1035, 81 um, the east region's local-tree nets): an M4 or M5 wire may not be an
even multiple of its minimum width, and the wide-wire rule doubled it. M6 and M7 carry the same
rule; M2 and M3 do not. The next run takes three times the width on M4 to M7.

Run top_route_10
----------------

Run top_route_9 from routing, with the wide-wire rule at three times the minimum width on M4 to
M7 and twice on M2 and M3, at double spacing (``-width {M2:M3 *2 M4:M7 *3}``), on the same 14
nets across a slice and 9 local-tree nets. Routing ended with no violation; the hold ECO put in
2,978 cells in two rounds (7.68% of the cell area). The flow's extracted timing read setup
-19.5 / hold -42.2 ps before the ECO and -22.6 / -1.8 ps after it and its routing. Ran through
``make`` at 8 threads.

The full ``signoff run signoff/zfe_top.toml --record`` (12 jobs, 28 minutes) read ``SIGNOFF OPEN``:
28 checks passed, DRC (1,647 s) and ``electrical`` among them, and ``slack`` was open on the
pending list: setup -22.6 ps at func SS (5 endpoints, ``u_collector.head`` into
``u_reduce.chain``, and ``cfg_enable`` into the collector's gate at -6.4 ps), +171.4 / +217.3 ps at
TT / FF, +504.9 ps in shift; hold +4.1 / +2.6 / -1.8 ps at SS / TT / FF in every mode, one endpoint
at FF (slice 4's beat delay register into the collector). ``clocks``: clock slew 46.0 ps at TT,
port skew 17.2 ps at FF and 15.1 ps at SS. IR 1.07% (VSS) at 383.8 mW.

Own scripts: hold cells 7.68%, SLVT 9.3% (2,409 of 25,897 cells). Flat timing: setup -22.6 ps;
hold -5.5 / -20.6 ps func SS / FF (1 / 404 endpoints), -8.1 / -18.2 ps shift SS / FF (1 / 75).
Flat skew: ``clk`` 133.2 ps at SS and 87.0 ps at FF (``cfg_enable``'s register apart, 124.5 ps
ahead at SS), shift phases 113.6 / 66.8 / 70.4 / 90.2 ps at SS and 82.8 / 62.1 / 65.2 / 77.2 ps at
FF. The IR script and the shift simulation ran on top_route_9, whose netlist differs only in its
hold cells, and not again here.
