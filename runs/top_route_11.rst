Top routes 11 and 12: clock trim, useful skew and a threshold-flavor trim around the hold ECO
================================================================================================

Run top_route_10 left the top open on ``slack`` alone: setup -22.6 ps at func SS on 5 endpoints
(``u_collector.head`` into ``u_reduce.chain``, and ``cfg_enable`` into the collector's clock gate
of slice 1 at -6.4 ps) and hold -1.8 ps at FF on one endpoint, which the routing after the hold
ECO had moved. Its flat skew read ``clk`` 133.2 ps at SS: as routed, the west half of the one core
trunk was slower, slices 0 to 3 came about 30 ps after slices 4 to 7, and the west region's first
reset delay stage was the earliest register. Each of these is mended on the extracted parasitics
of the routed top, where the balance's placement estimate no longer counts.

Changes after routing (flow and Makefile of commit fce8855)
------------------------------------------------------------

- ``flow/clock_trim.tcl``, at the start of the hold ECO with ``test_mode`` at 0: a slice whose clock
  pin comes later than the earliest slice's gives up the balance's delay buffers ahead of its
  mux's core input, nearest the mux first, while the buffer's delay fits into that lead at SS
  (late arrival) and FF (early arrival) within 3 ps; then each core-clock register of the top more
  than 55 ps before the mean of the top's core-clock registers at SS takes delay buffers
  (``clock_trim_N``, ``BUFx4f``) at its clock pin until it lies within that margin.
- ``flow/useful_skew.tcl``, after it: each setup miss under 10 ps inside the top is tried first with
  a delay cell (``clock_skew_N``) ahead of the capturing register's clock pin, kept while every
  path out of that register keeps 25 ps of setup and each of its data pins keeps 4 ps of hold or
  room for a hold cell; else the launching register takes its clock from the input of the buffer
  that drives it, kept while its inputs keep 25 ps. A change that does not better the endpoint is
  undone; at most three steps a register.
- The hold rounds and the full reroute follow as before; the clock trim and skew cells are
  legalized with the hold cells.
- ``flow/top_trim_eco.tcl``, a new stage after the hold ECO, moves no wire: on the extracted
  routed top it swaps cells of the paths still under 3 ps to another threshold flavor of the same
  footprint and pins, one flavor slower on a hold path (the launching register included) and one
  faster on a setup path, each kept only while the endpoint gains, the paths through the cell keep
  10 ps of setup (hold swap) or 2 ps of hold (setup swap), and a swapped register keeps both at its
  own data pins. It writes the swaps to ``trim_swaps.txt``, which ``flow/top_finish.tcl`` applies
  to the routed database before fill; no database is saved after extraction.
- ``scripts/timing/flat_skew.tcl`` reports a register behind a ``clock_skew_N`` cell apart, by its
  offset from the domain's mean, as it does ``cfg_enable``'s.

Run top_route_11
----------------

Built by ``make`` at 8 threads in a fresh clone whose ``build/`` started empty (the release clone
below), from the RTL through both levels. The hold ECO's log:

- clock trim: six delay buffers out, one ahead of slices 0 and 1 and two ahead of slices 2 and 3,
  which led the earliest slice by 24.2, 19.2, 32.4 and 34.3 ps at SS (16.7, 12.5, 22.4 and 21.5 ps
  at FF); the eight clock pins then lay between 498.3 and 508.7 ps at SS and 262.5 and 270.4 ps at
  FF. The top's 3,669 core-clock registers had a mean arrival of 764.2 ps at SS; 18 registers
  (slice 3's and slice 4's beat delay registers, and the west region's first reset delay stage,
  685.6 to 718.0 ps by two buffers) took 19 buffers;
- useful skew: 17 changes in three rounds (16 delay cells at capturing registers of the reduce
  chain, the filter's state, and the step's product; one launching register, ``cfg_enable``'s,
  moved ahead of a delay buffer), setup from -19.6 to +10.3 ps before the hold cells;
- hold ECO: 2,969 hold cells in two rounds, 7.65% of the cell area; after its full reroute,
  extracted: setup +8.6 ps, hold -7.8 ps;
- trim ECO: 10 swaps (hold, registers and buffers LVT to RVT), hold still -7.8 ps.

``signoff run --only slack`` (6 jobs): setup passed (+8.6 ps); hold failed at FF in shift and
capture by 6.74 ps on 4 endpoints, all ``g_slice[4].u_slice/con_data[k]`` into slice 4's beat delay
registers ``stage[3,5,6,8]``, which the clock trim had raised. Their capture clock passes the new
``clock_trim`` cell 25.2 ps after the leaf buffer at FF as routed. The hold ECO had timed those
cells' inputs on the old leaf net's parasitics, which lack the wire to the new pin, and read at
least +4.0 ps of hold there. In test the slice launches from the phase-0 trunk and the top's
register captures from the core trunk, which share only the phase counter's output, so the
derate takes its share of both.

Own scripts on this layout (``scripts/timing/flat.py``, 3 jobs): flat skew PASS, ``clk`` 87.6 ps
at SS and 62.3 ps at FF, shift phases 97.3 / 67.3 / 67.8 / 90.2 ps at SS and 76.6 / 62.4 / 62.6 /
77.2 ps at FF; 12 registers reported apart with a designed offset (``cfg_enable``'s 133.2 ps
before the mean at SS, the useful-skew registers 2.4 to 48.5 ps after it). Flat timing: setup
+8.6 ps; hold -3.1 / -20.9 ps at func SS / FF (1 / 303 endpoints), -5.8 / -28.8 ps in shift
(1 / 71).

Run top_route_12
----------------

Run top_route_11 from the hold ECO (commit e3bd32c): a data pin of a register whose clock pin is
driven by a ``clock_trim`` or ``clock_skew`` cell is mended to 15 ps more hold than the 4 ps
target (the shortfall seen was 10.7 ps), and ports are skipped by the rounds. Clock trim and useful
skew repeat run top_route_11's figure for figure.

=====================================  ===========================  ===========================
figure                                 top_route_10                 top_route_12
=====================================  ===========================  ===========================
hold cells put in by the ECO           2,978                        3,006
flow, extracted after the ECO          -22.6 / -1.8 ps              +7.4 / -1.2 ps
(setup / hold)
trim ECO swaps                         (no stage)                   23, all hold (LVT to RVT)
flow, final (setup SS / hold FF)       -22.6 / -1.8 ps              +7.4 / +2.1 ps
=====================================  ===========================  ===========================

Sign-off ``--only slack,electrical,clocks`` (8 jobs) on top_route_12: every item of ``slack``
passed, setup +7.45 ps at func SS (``cfg_enable`` into the collector's clock gate of slice 1),
+172.6 / +214.8 ps at TT / FF, +504.8 ps in shift and capture; hold +4.83 / +3.84 / +2.32 ps at
func SS / TT / FF and +4.83 / +3.84 / +3.04 ps in shift and capture. The only failure was the
pending row for the top's slack, which had nothing left under it and is removed. ``electrical``
passed (worst slew 0.253 ns at SS against 0.32 ns), and ``clocks`` too (clock slew 46.3 ps at TT,
port skew of ``clk`` 15.2 / 15.7 / 18.2 ps at SS / TT / FF against 45.45 ps).

The full sign-off and the own scripts on this layout are in the release record
(``runs/release_3.rst``).
