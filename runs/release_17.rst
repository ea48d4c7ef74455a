Release run 17: one make signoff of commit 842d92b from a clean checkout
========================================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 SLICE_JOBS=4 make signoff`` in a fresh clone of commit 842d92b,
with ``build/`` a link to an empty folder under ``/var/cache``, 11:59 to 16:49 UTC (4 h 50 min;
the top's sign-off, the flat scripts and the shift simulations ran side by side at the end, and
scratch queries ran beside the layout). Commit 842d92b puts a launch-side hold cell of the hold ECO at the first load pin after the launching register (it had
gone one cell further, where the endpoint's setup is, and left ``u_reduce.sum[90]`` unmended), on
top of commit 8e9c369 (a register that the clock trim raises keeps 25 ps of setup on its outgoing
paths). Commits d8e1163 and b0ed49b came after it and change the hold ECO's clock trim and the
timing views; this run did not use them.

Verdicts
--------

``signoff: 19 passed, 3 failed``; failed: flat timing across the hierarchy, flat clock skew, chain
balance and phase share (own scripts).

=====================  ===================================================================
level                  ``signoff run``
=====================  ===================================================================
zfe_slice              ``SIGNOFF PASS zfe_slice: 29 passed`` (release 1.2's slice)
zfe_top                ``SIGNOFF PASS zfe_top: 29 passed; not applicable: frozen, antenna,
                       rebuilt, faults, record``; ``record`` wrote 17 figures to
                       ``runs/signoff.csv`` (``--record``)
=====================  ===================================================================

Worst slack of the top, from ``build/signoff/zfe_top/timing/MODE/CORNER/{setup,hold}.rpt`` (ps):

=========  ===============  ===============  ===============
mode       SS               TT               FF
=========  ===============  ===============  ===============
func       +3.3 / +4.8      +159.8 / +10.0   +206.5 / +3.1
shift      +500.3 / +4.8    +692.4 / +10.0   +789.7 / +3.1
capture    +500.3 / +4.8    +692.4 / +10.0   +789.7 / +3.1
=========  ===============  ===============  ===============

(setup / hold.) ``slack`` passed 45 of 45 items, ``corners`` 14 of 14, ``electrical`` 19 of 19,
``lvs`` 7 of 7, ``ir`` 2 of 2, ``crossings`` 10 of 10, ``power`` 5 of 5.

``clocks``: clock slew 50.2 ps at TT (0 of 4,228 pins over 60 ps); port skew of ``clk`` 16.3 ps SS,
17.3 ps TT, 20.3 ps FF. ``electrical``: worst slew 0.2979 ns at FF (``clock_gate_feed1/A``), limit
0.32 ns. ``lvs``: 0 shorts, 0 of 32,020 nets open. ``routing``: 0 violations, 0 shorts. ``drc``: 0
violations of the judged rules; the deck ran on 450 of the die's 2,247 windows, and 933,630
markers of 20 rules that stock blocks break too are not judged (the tool's note). ``ir``: 1.07%
(VSS, 7.50 mV; VDD 1.03%) at 385.2 mW. Recorded figures: 21,723 synthesis cells, 4,361.1 um2 of
cells, 43,524 timed endpoints, 1,086 excepted.

Layout
------

======================  ===================================================================
stage                   result (from the stage logs)
======================  ===================================================================
route                   0 violations; extracted setup -54.2 ps, hold -37.1 ps
hold ECO, clock trim    ``cfg_enable``'s register 325.2 ps at TT takes a buffer behind 5 delay
                        buffers; eight slice muxes AO22x2 R to SL, slice clock pins 65.5-66.6
                        to 50.1-51.3 ps at TT; 171 registers raised by 270 buffers; 108 of 652
                        late registers moved; slice lag 16 buffers (func), 4 (phase 0)
useful skew             48 changes in five rounds, setup -58.0 to +10.1 ps before the hold
                        cells
hold ECO, cells         1,344 hold cells, 5.39% of the cell area; launch-side cells for
                        ``u_reduce.sum[90]``, ``[98]``, ``[32]`` and ``u_peak.contrast_2[33]``,
                        ``[34]``; hold +4.0 ps before routing (release run 16: -11.9 ps at
                        ``u_reduce.sum[90]``); route 0 violations; extracted setup -62.5 ps,
                        hold -8.5 ps
trim ECO                8 late-leaf swaps; no clock net over 55 ps at TT; 7 hold and 117 setup
                        swaps; setup +3.3 ps, hold +3.1 ps in the flow's timing
======================  ===================================================================

The margin pass of the hold ECO (40 ps more at a slice's edge) left 159 endpoints short of it for
want of setup, most of them pixel and scan inputs of slice 4 (up to 23.2 ps short of the margin,
``hold_eco.log``); the target itself was met at every endpoint.

Own scripts
-----------

=================================  ==========================================================
script                             result
=================================  ==========================================================
flat timing                        FAIL: func SS setup -20.4 ps, 27 endpoints (pixel inputs
                                   into the input registers of slices 3, 2 and 6, and
                                   ``g_slice[7].u_beat_delay.q[2]``); func FF hold +2.6 ps;
                                   shift and capture setup +510.8 ps (SS), hold +2.6 ps (FF)
flat clock skew                    FAIL: ``clk`` 138.0 ps SS, 132.8 ps FF; phase 0 149.3 ps
                                   SS, 141.6 ps FF; phases 1 to 3 55.5 to 66.1 ps
chain description                  written, unchanged from release run 15 (seven top chains,
                                   47 scan port bits)
chain balance and phase share      FAIL: phase 0 35.9% (10,409 of 28,970), over the check's
                                   34.0%; top chains against the slice phase-0 chains pass
shift simulation                   slice 5 chains (3,093 flops), top 47 chains (28,966
                                   flops): pass
four-state simulation              pass
utilization, SLVT, hold area       slice 53.81%; SLVT 7.8% slice, 16.5% top; hold cells
                                   4.53% slice, 5.39% top: pass
IR drop at 1.25 x peak             top func 1.397% / 1.441%, shift 0.742% / 0.764%
                                   (VDD / VSS); slice func 0.529% / 0.573%: pass
=================================  ==========================================================

Flat clock skew is as in release run 15, since the clock trim of this run is the same: the top's
east region spreads over 130.2 ps at SS (650.2 to 780.4 ps) and 106.1 ps at FF, its latest
registers on ``clock_core_tap7n`` (``u_peak``) and the reduce gated trees, its earliest
``u_west_reset_delay.stage[0]`` (642.4 ps SS). Commit d8e1163 (late trees give up the balance's
delay buffers; up to six trim buffers a register) took, on a truncated hold ECO of release run
16's routed top, the spread of the top's core-clock registers after the clock trim from 164.4 to
131.7 ps at SS and from 130.2 to 99.3 ps at FF (maximum SS and minimum FF arrivals, not the flat
script's midpoints); the 99 ``u_reduce.sum`` registers stay some 50 ps after the top's mean, kept
there by 12.2 ps of setup into them. No layout has run it.

Flat setup at the pixel inputs is as in release run 15 (-20.1 ps there). Commit b0ed49b moves the
timing models' setup and hold constraints by the derates that the level above does not apply; the
top of release run 16 timed with such models of release 1.2's slice read 27 pixel-input endpoints
under 30 ps of setup at SS (worst +2.1 ps) against 4 (+25.1 ps) with the models that the flow
uses, so the models would let the top's flow see these misses. The top's flow still takes the
slice's models from release 1.2's build; no layout has used the new ones.

Not run
-------

No second ``make signoff``.
