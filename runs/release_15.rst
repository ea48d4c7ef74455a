Release run 15: one make signoff of commit 7183067 from a clean checkout
=========================================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 SLICE_JOBS=4 make signoff`` in a fresh clone of commit 7183067,
with ``build/`` a link to an empty folder under ``/var/cache``, 05:59 to 09:18 UTC (3 h 19 min).
Commit 7183067 moves the slices' clock muxes to their faster flavor in the hold ECO's clock trim,
ahead of the slice balance and the hold cells, and keeps the margin at a slice's edge in the trim
ECO's slew step. The commits after it change no input of the build.

Verdicts
--------

``signoff: 18 passed, 4 failed``; failed: flat timing, flat clock skew, chain balance and phase
share, ``signoff zfe_top``.

=====================  ===================================================================
level                  ``signoff run``
=====================  ===================================================================
zfe_slice              ``SIGNOFF PASS zfe_slice: 29 passed`` (release 1.2's slice)
zfe_top                ``SIGNOFF FAIL zfe_top (not signed off): 28 passed; failed: slack``;
                       ``record`` wrote 17 figures to ``runs/signoff.csv`` (``--record``)
=====================  ===================================================================

The top's one failing item (from ``build/signoff/zfe_top.log``)::

    fail setup/func/SS: -0.001381 ns (at least 0), u_reset_delay.q$_DFF_P_/QN to
    u_collector.event_discarded$_SDFF_PP0_/D; 1 of 11143 endpoints miss, by 0.001381 ns in all

Every other item of ``slack`` passes: setup +160.0 ps (func TT), +206.6 ps (func FF), +499.8 ps
(shift and capture SS); hold +5.5 / +8.7 / +3.7 ps (func SS / TT / FF), +3.0 ps at FF in shift and
capture. The items of issue 47 all pass in this run: ``clocks`` (clock slew 54.6 ps at TT, 0 of
4,228 pins over 60 ps; port skew of ``clk`` 16.5 ps SS, 17.4 ps TT, 20.3 ps FF), ``electrical``
(worst slew 0.2993 ns at FF, limit 0.32 ns), ``lvs`` (0 shorts, 0 opens), ``routing`` (0
violations) and ``drc`` (0 violations on 450 windows). ``ir``: 1.07% (VSS, 7.50 mV) at 385.26 mW.

Layout
------

======================  ===================================================================
stage                   result (from the stage logs)
======================  ===================================================================
cts (repair)            setup -57.6 ps, hold -26.6 ps (placement parasitics)
route                   0 violations; extracted setup -54.0 ps, hold -37.1 ps
hold ECO, clock trim    ``cfg_enable``'s register 325.2 ps at TT takes a buffer behind 5 delay
                        buffers (830.8 to 827.1 ps SS); eight slice muxes AO22x2 R to SL, slice
                        clock pins 65.5-66.6 to 50.1-51.3 ps at TT; 173 registers raised by 290
                        buffers; 108 of 650 late registers moved; slice lag 16 buffers (func)
hold ECO, cells         1,344 hold cells, 5.38% of the cell area; 0 far cells; two at the launch
                        side for ``u_reduce.sum[98]``; route 0 violations; extracted setup
                        -56.7 ps, hold -8.2 ps
trim ECO                9 late-leaf swaps; one clock net 55.8 to 54.6 ps at TT; 8 hold and 116
                        setup swaps; setup -1.4 ps, hold +3.0 ps in the flow's timing
======================  ===================================================================

Excerpt of that path from ``build/signoff/zfe_top/timing/func/SS/setup.rpt`` (SS, ns)::

    0.7309 ^ clkbuf_leaf_22_clock_core_tap_east_net/Y (BUFx12f_ASAP7_75t_L)
    0.7685 ^ clock_trim_28615108/Y (BUFx4f_ASAP7_75t_L)
    0.8189 v u_reset_delay.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    ...      22 buffers of the reset's fan-out (wire*, load_slew*), all SLVT
    1.5392 v u_collector.event_discarded$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    1.5715 ^ u_collector.event_discarded$_SDFF_PP0_/CLK (through clock_core_tap7n)
    1.5378   data required time
   -0.0014   slack (VIOLATED)

The setup miss is a register that the clock trim raised: ``u_reset_delay.q`` takes one delay
buffer at its clock pin (``clock_trim_28615108``, 37.6 ps at SS), since it lay more than 40 ps
before the top's mean, and the step does not read the setup of the paths out of a raised register.
Its path to ``u_collector.event_discarded`` runs through 22 buffers of the reset's fan-out tree,
already SLVT, and the trim ECO found no swap left. Commit 8e9c369 makes a raised register keep
25 ps of setup on its outgoing paths at SS. A trial of the clock trim with it on the routed top of
release run 14 (the same flow up to routing; extracted setup -53.9 ps and hold -37.2 ps there)
gave ``u_reset_delay.q`` no buffer, with 32.4 ps of setup on the paths out of it, and raised 171
registers by 270 buffers (173 by 290 in this run). No layout has run it to sign-off.

Own scripts
-----------

=================================  ==========================================================
script                             result
=================================  ==========================================================
flat timing                        func SS setup -20.1 ps, 28 endpoints (pixel inputs into
                                   the input registers of slices 3, 2 and 6); func FF hold
                                   +2.6 ps; shift and capture setup +510.2 ps (SS), hold
                                   +2.6 ps (FF)
flat clock skew                    ``clk`` 138.2 ps SS, 132.7 ps FF; phase 0 149.6 ps SS,
                                   141.6 ps FF; phases 1 to 3 55.5 to 66.1 ps
chain description                  written, 47 chains, 0 problems (``doc/scan_chains.txt``)
chain balance and phase share      top chains 603 to 604 against 618 to 619; phase 0
                                   35.9% (10,409 of 28,970), over the check's 34.0%
shift simulation                   slice 5 chains, top 47 chains (28,966 flops): pass
four-state simulation              pass
utilization, SLVT, hold area       slice 53.81%; SLVT 7.8% slice, 16.5% top; hold cells
                                   4.53% slice, 5.38% top: pass
IR drop at 1.25 x peak             top func 1.398% / 1.441%, shift 0.742% / 0.764%
                                   (VDD / VSS); slice func 0.529% / 0.573%: pass
=================================  ==========================================================

Flat clock skew is set by the top's own trees, not by the slices: at FF the east region's
registers spread over 106.3 ps by themselves (417.3 to 523.6 ps), the slices' over 53.7 ps each
(411.8 to 483.6 ps in all). The latest are the leaves of ``clock_core_tap7n`` (``u_peak``) and the
reduce queues' gated trees, 50 to 62 ps after the top's mean at FF on a scratch read of the
previous layout with the flat scripts' session; the earliest ``u_west_reset_delay.stage[0]``
(642.4 ps SS, 390.9 ps FF). A trial step that took the balance's chain buffers out ahead of late
leaves and gates found no chain buffer with a short input wire ahead of most of them, and was not
committed.

Flat setup at the pixel inputs: the top's timing with the slice's model reads +24.0 ps on
``pix_plane0[48]`` into slice 3 (scratch read of the clock trim on release run 14's routed top),
flat timing -20.1 ps. The path carries a hold cell of the repair after the tree (HB4, 104.8 ps at
SS) that flat timing does not need (hold +82.3 ps at FF with it, on the previous layout), but that
the model's hold with the margin at a slice's edge does; a trial rule that took out such cells
where the model keeps the margin took out none (511 kept), and was not committed.

Follow-up: the hold ECO and trim ECO of commit 8e9c369 (release run 16, partial)
-------------------------------------------------------------------------------

A copy of this build, in a clone of commit 117d97a, ran ``make top-final NUM_CORES=8`` from 10:00
UTC. Only the hold ECO and the stages after it ran again (their inputs changed). Hold ECO: 1,336 hold
cells (5.38%), route 0 violations, extracted setup -62.9 ps, hold -7.9 ps. Trim ECO: 6 hold and
122 setup swaps, setup +3.4 ps and hold -1.5 ps in the flow's timing (``u_reduce.sum[90]``, -4.2 ps
before its swap). The finish was still running when the session ended; no sign-off ran on it. So
8e9c369 mends the setup miss in the flow's timing, but leaves a hold miss of 1.5 ps into
``u_reduce.sum`` that the trim ECO could not close.

Not run
-------

No second ``make signoff``: the session left no time for one after this run.
