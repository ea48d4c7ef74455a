Release run 10: release 1.3's top from its RTL with the crossing changes
=========================================================================

This run lays release 1.3's top out from the RTL of commit ae1bbab: the reduce's registered tree
outputs, the chains ending on core-clock flops, the status crossing's queue of totals and both
crossings' handshake toggles on the APB reset alone. The flow is that of commit a6c1e37, whose
change to ``flow/top_repair.tcl`` (nets into clock gate enables held during hold repair) was in
the working tree, not yet committed, when the run was made.

Build
-----

``build/`` was a link to a new folder under ``/var/cache``. Release 1.2's slice was rebuilt from
commit 414fb11 (``make slice-link``, 8 threads, 20:00 to 20:30 UTC on 2026-12-30), and the top ran
the whole flow (``make top-final``, 8 threads, about 2 h 10 min).

=========================  ============================================================
stage                      result
=========================  ============================================================
synthesis                  20,150 cells, 2,919.2 um2
global placement           182 s
scan stitch                7 top chains of 704 or 705 flops (4,932), every chain end on a
                           core-clock flop
cts (repair)               setup -561.8 ps and hold -236.2 ps before repair; -198.8 ps and
                           -86.7 ps after (placement parasitics). Hold repair stopped at its
                           buffer cap (RSZ-0060)
global route (repair)      setup -174.8 ps before repair, -86.2 ps after; hold -101.3 ps;
                           no overflow
route                      2,788 s, 0 violations
hold ECO                   3,243 s. Extracted: setup -39.7 ps, hold -87.6 ps (TNS -35.3 ns);
                           after the clock trim and useful skew setup +13.8 ps; 3,353 hold
                           cells, 7.90% of 4,463 um2 (the ECO's budget), then setup -13.2 ps,
                           hold -26.4 ps
trim ECO                   311 swaps; setup -10.1 ps (SS), hold -16.5 ps (FF)
finish                     203 s; 29,800 placed cells, 4,463.0 um2
=========================  ============================================================

Timing in the table is the flow's, with its constraints of all modes at once.

Sign-off
--------

The slice's ``signoff run`` started at 22:40 UTC on 2026-12-30 and ended ``SIGNOFF PASS``
(29 checks). The rest of ``make signoff`` ran on 2026-12-31 from 02:41 UTC on 8 jobs, on the same
``build/``, with ``--record`` on the top.

The top's ``signoff run`` (8 jobs, 02:41 to 04:23 UTC; DRC 6,110 s of it) ended
``SIGNOFF FAIL zfe_top (not signed off): 26 passed; failed: slack, clocks, electrical``. LVS, DRC
(450 of 2,247 windows), routing, equivalence, crossings, the bench (17 of 17), the gate-level runs
(24 of 24), mutants, IR drop and power passed. Its lines:

::

  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 22 pins over; worst clock_delay_3885415/A 0.5167 ns (at most 0.32),
             u_config_cross.cfg_enable$_SDFFE_PP0P_/CLK 0.5156 ns (at most 0.32)
  FAIL  slack        35 of 45 items passed
        fail setup/func/SS: -0.000123 ns, scan_in[42] to u_reduce.queue[446]$_DFF_P_/SI;
             2 of 12575 endpoints miss
        fail pulse_width/func/SS: -0.097799 ns, u_config_cross.cfg_enable$_SDFFE_PP0P_/CLK
        fail hold/func/FF: -0.014116 ns, g_slice[7].u_slice/arc_out_data[176] to
             u_archive_east.out_data[176]$_DFF_P_/D; 150 of 12374 endpoints miss
        fail output_hold/func/FF: -0.008111 ns, g_slice[6].u_slice/scan_out[4] to scan_out[34];
             9 of 524 endpoints miss
        fail hold/shift/FF: -0.016545 ns, u_config_cross.held_load_toggle$_SDFFE_PN0P_/QN to
             u_config_cross.load_seen$_SDFFE_PP0P_/D; 24 of 17556 endpoints miss
        fail output_hold/shift/FF: -0.005817 ns, u_regs.apb_prdata[19]$_SDFFE_PN0P_/QN to
             apb_prdata[19]; 7 of 524 endpoints miss
        (the same in capture at FF; pulse width at TT and FF too)
  FAIL  clocks       12 of 18 items passed
        fail port_skew/func/SS/clk: 0.053692 ns (at most 0.04545),
             u_archive_west.out_data[197]$_DFF_P_/CLK at 0.7484, mean 0.8021; 179 of 558 over
        fail port_skew/func/FF/clk: 0.073101 ns (at most 0.04545); 255 of 558 over
        fail slew/func/TT: 517.63 ps (at most 60), u_config_cross.cfg_enable$_SDFFE_PP0P_/CLK

Its figures (``--record``): setup slack -0.000123 ns, hold slack -0.016545 ns, 4,463 um2 of cells,
20,142 synthesized cells, 49,264 timed endpoints, 246,119 um of wire, 387.15 mW. They are of a
layout that fails, and they were not committed: ``runs/signoff.csv`` keeps release 1.2's.

The own checks ran beside it (a copy of ``scripts/signoff.sh`` without the slice's sign-off,
which had run already). Passed: slice utilization (53.81%), SLVT share (7.8% slice, 11.1% top),
hold-cell area (7.90% at the top, under 8%), static IR drop at 1.25 times the peak (top func
1.402% / 1.442%, shift 0.744% / 0.766%, VDD / VSS; limit 2%), the chain description, both shift
simulations (the top's 47 chains and 29,676 flops in 3,280 s) and the four-state simulation.
Failed:

- flat timing: func SS setup -0.1 ps (2 endpoints); hold -31.5 ps at func FF (383 endpoints) and
  -16.9 ps at shift and capture FF (94 endpoints);
- flat clock skew (limit 100 ps): ``clk`` 135.6 ps SS and 145.2 ps FF, phase 0 143.0 ps SS and
  155.6 ps FF;
- the chain check: phase 0 carries 37.5% of the flops (at most 34.0%), and the seven top chains
  hold 704 or 705 flops against the slices' 619 (+14%, at most 5%).

The copy's step that waited for the slice's sign-off matched its own command line in ``pgrep -f``
and never ended; it was stopped, and so counted as failed. The slice's log ends ``SIGNOFF PASS``.

Causes
------

**The east region's clock net.** The east run of the core trunk ends at ``clock_core_east_8`` on
the band at the foot of the region (y 9 um). Its net fed the east tap halfway up and every gate
feed of the region directly, 24 loads between y 74 and 164 um. On the routed top its far pins
read 0.39 to 0.53 ns of slew and 100 to 180 ps of wire delay at every corner (for example
``clock_gate_feed20/A``, the east archive's gate: 327.7 ps at the driver, 463.9 ps at the pin, FF).
Wire delay does not scale with the corner, so the balance, made at SS, leaves the east region's
registers late at FF against the slices', whose trees are cell delays: the east archive's registers
take their clock at 595 ps at FF while slice 7's archive outputs change from 483 ps. That is the
hold miss into ``u_archive_east`` (150 endpoints in func at FF) and the clock slew and pulse-width
misses at ``cfg_enable``'s register, whose clock pin hangs on the same net.

**Port skew.** The mean clock arrival of the port registers takes in the east region's
registers behind that net, late by its wire delay, and the west archive's registers, on a short
branch, read 54 ps before it at SS and 73 ps at FF (limit 45.45 ps). This is read from the
sign-off line and the net's delays above; the mean was not split by region.

**The hold cell budget.** The hold ECO reached its 7.9% budget in its first pass, so the margin
for flat timing at the slices' edges was never added, and the ECO left every output port to
sign-off, and a clock gate enable (``u_reduce.u_chain_gate``) where ``insert_buffer`` refused the
held gate (RSZ-3017).

**Scan chain heads in func.** The SDC times the scan inputs in func against ``clk`` with the
pixel budget (410 ps). The top chains' heads in the east region take their clock 91 ps before the
mean at SS in func and 140 ps after it at FF in shift, so the same path needs more delay for shift
hold at FF than func setup at SS allows (``scan_in[42]`` to ``u_reduce.queue[446]/SI``: setup
-0.1 ps, hold -10.5 ps).

**Chain lengths.** The queue of totals brought the top's chain flops from 4,311 to 4,932, and the
top has seven chains by its port list, so each holds 704 or 705 flops against the slices' 619.

Fixes taken into the next run (release run 11)
-----------------------------------------------

- ``flow/top_cts.tcl``: a riser buffer at the centre of the east region's loads drives its tap and
  gate feeds; the east run's net reaches only the riser and the APB mux.
- ``flow/top_hold_eco.tcl``: output ports take hold cells between their driver and the port, and
  a held clock gate is freed for the insertion at its enable.
- ``flow/top_repair.tcl``: the nets into clock gate enables are held by their database objects;
  by name 22 lookups failed (STA-0361), as the escaped brackets were escaped again.
