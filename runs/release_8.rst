Release run 8: the functional ECO of release 1.3 with the route of record eco_route_2
=====================================================================================

Release run 7 (``release_7.rst``) failed the top's ``routing``, ``drc`` and ``record`` checks on
the ECO's spacing faults. Record ``eco_route_2.rst`` gives the trials behind the new route. This
run is the first of that route on the release clone.

Clone and build
---------------

The clone of release run 7 (made at commit a3edaaf with an empty ``build/``, a link to a folder
under ``/var/cache``; release 1.2's layouts built there from commit 414fb11 on 2026-12-28) was
fast-forwarded to commit 6f8e8fb, and ``make signoff`` (``scripts/signoff.sh``, 8 jobs, not
pinned) started there at 05:00 UTC on 2026-12-29. Make redoes a stage when its inputs' content
changes: release 1.2's layouts stood as built, and the ECO's stages ran from the patch on. (A
start at 03:55 UTC at commit 3bdf741 had stopped on the checker's 11 markers after the patch's
route, with the wide-wire rule then taken off the kept nets; its layout picture step then started
the patch again, and it was stopped by hand. Commit 2337c07 keeps the picture step from doing so.)

The ECO's route
---------------

Times are make's ``times.log`` of the clone.

``eco_patch`` (2,125 s)
   125 cells copied from the new netlist and 4 registers, 165 cells removed, 205 nets whose pins
   changed, as in release run 7. The route: 402 nets without wires (190 of them with wires over a
   new cell), and the nets of the two router stops (``group_scan_en_0_tree_0_353228`` and
   ``u_reduce.chain[10]``), 404 in all, with 27,278 routed nets kept and the wide-wire rule at the
   layers' own spacing. The router ran 18 iterations (1,159, 85, 54, then 3 for seven
   iterations, 21, 7, 6, 6, 3, 2, 2, 0) and changed the wires of 241 kept nets. No DRT-1231.

``eco_route_check`` and ``eco_reroute`` on ``eco_routed``
   =======  ===============================  =====================================================
   round    checker (markers, with a routed  second route
            or changed net)
   =======  ===============================  =====================================================
   0        59, 10 (95 s)                    6 nets (``_02557_``, ``_02966_``, ``_14247_``,
                                             ``net3469``, ``net5482``, ``net7964``), 8
                                             obstructions; 26, 13, 17, 0 violations; 9 kept nets
                                             changed (1,463 s)
   1        50, 1 (105 s): corner spacing    ``_09747_`` and ``net5708``, 1 obstruction; 18, 2,
            on M3, ``_09747_``, ``net5708``  2, 0 violations; 1 kept net changed (1,209 s)
   2        49, 0 (84 s)                     passed
   =======  ===============================  =====================================================

   Round 0's 10 markers: ``net3469`` on M2 and ``net7964`` on M3, each a metal spacing and three
   end-of-line keep-outs of the net with itself; corner spacings on M3 of ``_14247_`` with
   ``net5482`` (as on the working build) and of ``_02557_`` with ``_02966_``.

``eco_extract`` (38 s) and ``eco_hold``
   15 hold cells (release run 7 had 20) took every corner to its hold target (SS +5.0 ps, TT +6.6 ps, FF +3.1 ps; setup
   SS +9.9 ps in the stage's timing); hold cells are 5.06% of the cell area. The route of their
   nets: 123, 2, 1, 0 violations, 1 kept net changed. The checker then found 54 markers, 5 with a
   routed net: ``net7964`` again (a metal spacing and three end-of-line keep-outs with itself on
   M3) and a corner spacing on M3 of ``_00562_`` with ``eco_net_19_Y``. The second route of these
   3 nets with 4 obstructions: 8, 4, 4, 0 violations, 5 kept nets changed (1,157 s); the checker
   then found 49 markers, none with a routed or changed net (68 s).

``eco_trim`` (112 s)
   on the extracted hold stage's layout: setup +10.0 ps at SS and hold +3.1 ps at FF in the
   stage's timing, above the +3 ps goal; no swap.

``final`` (157 s) and the views
   fill, the hand-off files, extracted timing, the GDS with the slices, and the top's abstract and
   timing views, one corner a session. ECO to the last view ran from 05:00 to about 07:23 UTC.

Sign-off
--------

The session of 2026-12-29 ended the first sign-off of this run (started at 07:22 UTC) before its
verdict; the checks that had reported by then had passed (``lock``, ``size``, ``structure``,
``design``, ``bench``, ``coverage``, ``equiv``, ``frozen``, ``rtl``, ``placement``, ``crossings``,
``gatesim``, ``power``, ``grid``, ``mutants``, ``parasitics``, ``electrical``, ``corners``,
``slack``, ``macros``). In the next session ``make signoff`` ran again on the clone from 14:31 UTC
(``scripts/signoff.sh``, 8 jobs), at commit 547ed5c; its layout steps found every stage up to date
and took 4 s. ``runs/signoff.csv`` of the clone took the ECO's excepted endpoints from
``signoff run --record --only exceptions`` before the top's ``record`` check ran (record
``eco_route_3.rst``). It ended ``signoff: 20 passed, 2 failed``:

==================================  ==========================================================
step                                outcome
==================================  ==========================================================
``signoff zfe_top`` (5,660 s)       ``SIGNOFF FAIL``: 28 checks pass (``frozen``, ``slack``,
                                    ``clocks``, ``electrical``, IR drop, ``equiv``, ``rtl``,
                                    gate-level runs, mutants, ``record``); ``lvs`` (3 shorts),
                                    ``routing`` (43 violations) and ``drc`` (29 markers in 4
                                    rules) fail, each fault beside a net of the wide-wire rule
                                    (record ``eco_route_3.rst``)
``signoff zfe_slice``               ``SIGNOFF PASS``, 29 checks (release 1.2's slice)
own checks                          utilization 53.81%; SLVT 7.8% slice, 10.1% top; hold cells
                                    4.53% slice, 5.06% top; IR drop at 1.25 x peak: top func
                                    1.399% / 1.441%, shift 0.742% / 0.800% (VDD / VSS), slice
                                    func 0.529% / 0.573%, shift 0.087% / 0.089%; flat timing
                                    setup +8.2 ps (func SS), hold +2.6 ps (FF) in every mode;
                                    flat skew of ``clk`` 94.2 ps SS, 89.1 ps FF, shift phases
                                    94.2 / 61.6 / 62.5 / 71.5 ps (SS); shift simulation passes
                                    on the slice and on the top (47 chains, 29,059 flops);
                                    four-state simulation passes
chain-and-phase description         ``doc/scan_chains.txt`` written again, byte for byte as
                                    committed (top chains 615 to 618, slice phase-0 chains 618
                                    to 619)
chain balance and phase share       fails on the phase share alone: phase 0 carries 36.1%
                                    (10,502 of 29,063 flops), the pending row ``phase_share``
==================================  ==========================================================

``signoff run signoff/zfe_slice.toml --release`` on the clone (15:16 to 15:53 UTC, 4 jobs) gave
``SIGNOFF PASS``, 29 checks. The top's ``--release`` run was not started, since its ``make
signoff`` run failed.

The top's sign-off figures: setup +10.0 ps (func SS), hold +3.1 ps (FF), 384.9 mW, 44,303 timed
endpoints, 1,054 under exceptions, 18,267 cells after synthesis, 3,819.4 um2 of cells.

Worst paths
-----------

Written by ``scripts/timing/path_excerpts.py`` from this run's sign-off reports (the slice's are
release 1.2's layout; the top's are this run's layout, which fails sign-off on the faults above):

.. table:: Worst paths of zfe_slice

   =======  ======  ====================  ========  ===================================================  ==================================================  ==================================================================================================
   mode     corner  check                 slack ps  startpoint                                           endpoint                                            dominant stage
   =======  ======  ====================  ========  ===================================================  ==================================================  ==================================================================================================
   func     SS      setup                 5.5       ``cfg_threshold[7]`` (port)                          ``in_threshold[7]$_DFF_P_``                         29.0 ps, net and arc to ``hold4094/Y`` (BUFx2_ASAP7_75t_R)
   func     SS      hold                  17.2      ``g_plane[0].u_focus.centre_pixel[14]$_DFF_P_``      ``g_plane[1].u_line_buffer.capture_b[83]$_DFF_P_``  70.0 ps, arc CLK to QN of ``g_plane[0].u_focus.centre_pixel[14]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   func     FF      setup                 175.5     ``cfg_threshold[7]`` (port)                          ``in_threshold[7]$_DFF_P_``                         13.3 ps, net and arc to ``hold4094/Y`` (BUFx2_ASAP7_75t_R)
   func     FF      hold                  2.6       ``g_plane[1].u_focus.diff_antidiagonal[8]$_DFF_P_``  ``g_plane[1].u_focus.pair_horizontal[8]$_DFF_P_``   38.3 ps, arc CLK to QN of ``g_plane[1].u_focus.diff_antidiagonal[8]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   shift    SS      setup (clock gating)  140.2     ``arc_in_valid`` (port)                              ``u_archive.u_data_gate.u_icg``                     clock skew 180.3 ps (launch 306.3 ps, capture 126.0 ps) over a largest stage of 47.3 ps
   shift    SS      hold                  17.2      ``g_plane[0].u_focus.centre_pixel[14]$_DFF_P_``      ``g_plane[1].u_line_buffer.capture_b[83]$_DFF_P_``  70.0 ps, arc CLK to QN of ``g_plane[0].u_focus.centre_pixel[14]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   shift    FF      setup (clock gating)  303.6     ``arc_in_valid`` (port)                              ``u_archive.u_data_gate.u_icg``                     clock skew 106.8 ps (launch 177.6 ps, capture 70.8 ps) over a largest stage of 25.8 ps
   shift    FF      hold                  2.6       ``g_plane[1].u_focus.diff_antidiagonal[8]$_DFF_P_``  ``g_plane[1].u_focus.pair_horizontal[8]$_DFF_P_``   38.3 ps, arc CLK to QN of ``g_plane[1].u_focus.diff_antidiagonal[8]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   capture  SS      setup (clock gating)  140.2     ``arc_in_valid`` (port)                              ``u_archive.u_data_gate.u_icg``                     clock skew 180.3 ps (launch 306.3 ps, capture 126.0 ps) over a largest stage of 47.3 ps
   capture  SS      hold                  17.2      ``g_plane[0].u_focus.centre_pixel[14]$_DFF_P_``      ``g_plane[1].u_line_buffer.capture_b[83]$_DFF_P_``  70.0 ps, arc CLK to QN of ``g_plane[0].u_focus.centre_pixel[14]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   capture  FF      setup (clock gating)  303.6     ``arc_in_valid`` (port)                              ``u_archive.u_data_gate.u_icg``                     clock skew 106.8 ps (launch 177.6 ps, capture 70.8 ps) over a largest stage of 25.8 ps
   capture  FF      hold                  2.6       ``g_plane[1].u_focus.diff_antidiagonal[8]$_DFF_P_``  ``g_plane[1].u_focus.pair_horizontal[8]$_DFF_P_``   38.3 ps, arc CLK to QN of ``g_plane[1].u_focus.diff_antidiagonal[8]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   =======  ======  ====================  ========  ===================================================  ==================================================  ==================================================================================================

.. table:: Worst paths of zfe_top

   =======  ======  =====  ========  ===========================================  =============================================  ===============================================================================================================================
   mode     corner  check  slack ps  startpoint                                   endpoint                                       dominant stage
   =======  ======  =====  ========  ===========================================  =============================================  ===============================================================================================================================
   func     SS      setup  10.0      ``u_collector.head[21]$_DFF_P_``             ``u_reduce.chain[17]$_DFF_P_``                 82.0 ps, arc CLK to QN of ``u_collector.head[21]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   func     SS      hold   5.0       ``u_collector.g_slice[4].word[75]$_DFF_P_``  ``u_collector.g_slice[4].word[73]$_DFF_P_``    61.5 ps, arc CLK to QN of ``u_collector.g_slice[4].word[75]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   func     FF      setup  184.0     ``u_peak.surface_delay[1]$_DFF_P_``          ``g_slice[1].u_broadcast_copy.q[20]$_DFF_P_``  109.6 ps, net and arc to ``wire8112/Y`` (BUFx16f_ASAP7_75t_SL)
   func     FF      hold   3.1       ``u_peak.magnitude[32]$_DFF_P_``             ``u_divider.remainder[32]$_DFF_P_``            clock skew 38.6 ps (launch 439.1 ps, capture 518.1 ps, less 40.4 ps of reconvergence pessimism) over a largest stage of 36.9 ps
   shift    SS      setup  508.9     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         438.0 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   shift    SS      hold   5.0       ``u_collector.g_slice[4].word[75]$_DFF_P_``  ``u_collector.g_slice[4].word[73]$_DFF_P_``    61.5 ps, arc CLK to QN of ``u_collector.g_slice[4].word[75]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   shift    FF      setup  792.0     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         236.6 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   shift    FF      hold   3.1       ``u_peak.magnitude[32]$_DFF_P_``             ``u_divider.remainder[32]$_DFF_P_``            clock skew 38.6 ps (launch 513.7 ps, capture 605.8 ps, less 53.5 ps of reconvergence pessimism) over a largest stage of 36.9 ps
   capture  SS      setup  508.9     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         438.0 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   capture  SS      hold   5.0       ``u_collector.g_slice[4].word[75]$_DFF_P_``  ``u_collector.g_slice[4].word[73]$_DFF_P_``    61.5 ps, arc CLK to QN of ``u_collector.g_slice[4].word[75]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   capture  FF      setup  792.0     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         236.6 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   capture  FF      hold   3.1       ``u_peak.magnitude[32]$_DFF_P_``             ``u_divider.remainder[32]$_DFF_P_``            clock skew 38.6 ps (launch 513.7 ps, capture 605.8 ps, less 53.5 ps of reconvergence pessimism) over a largest stage of 36.9 ps
   =======  ======  =====  ========  ===========================================  =============================================  ===============================================================================================================================
