Release run 5: the flow of run top_route_18 (release 1.2)
=========================================================

Clone and build
---------------

A fresh clone of commit 414fb11 (the flow of run top_route_18) was made at 18:18 UTC with an empty
``build/`` (a link to an empty folder), and ``make signoff`` (``scripts/signoff.sh``, 8 jobs) ran
there from 18:18 to 20:59 UTC (2 h 40 min). While the top was being built, the clone took commits
1b17c88 and e55828d by fast-forward: records, documents and the top's rows of
``runs/signoff.csv`` from run top_route_18's ``signoff run --record``. None of them changes an
input of the layouts, and both came in before the top's sign-off step began, so that step's
``record`` check compared the top with those rows.

The slice came out as run slice_route_10 again: the same Liberty views byte for byte as release
run 4, and the same sign-off figures. The top did not repeat run top_route_18. The logs of its
placement, tree, local-tree and balance stages were the same as release run 4's, and so was the
routing log up to 60% of the detailed router's first pass; at 70% it counted 2,871 violations
against release run 4's 2,867, and the two layouts went their own ways from there,
and the routed top before the hold ECO read setup -16.9 ps at SS in the trim ECO's timing, where
release run 4's had read -0.4 ps. The hold ECO then put in the same number of cells (1,458), and
the trim ECO gave the late-leaf step's swaps to three leaves (on this routing the leaf
``clkbuf_leaf_11_clock_core_tap_east_net`` failed its floors and was left as it was) and 8 data
swaps. The flow's final report read setup +2.5 ps at SS and hold +3.4 ps at FF, against +10.7 and
+2.9 ps on run top_route_18. Detailed routing of the top is therefore not repeatable run to run
at a fixed thread count, and figures of the top are given for the run that made them.

``make signoff``
----------------

================================================  ========  ======
step                                              time      result
================================================  ========  ======
slice to GDS and its views                        713 s     pass
top to GDS and its views                          3185 s    pass
layout pictures                                   27 s      pass
signoff zfe_slice                                 608 s     pass
signoff zfe_top                                   2202 s    pass
slice utilization                                 2 s       pass
SLVT share (zfe_slice)                            3 s       pass
hold-buffer area (zfe_slice)                      2 s       pass
SLVT share (zfe_top)                              7 s       pass
hold-buffer area (zfe_top)                        7 s       pass
static IR drop at 1.25 x peak (zfe_slice, func)   72 s      pass
static IR drop at 1.25 x peak (zfe_slice, shift)  68 s      pass
static IR drop at 1.25 x peak (zfe_top, func)     271 s     pass
static IR drop at 1.25 x peak (zfe_top, shift)    307 s     pass
flat timing across the hierarchy                  224 s     pass
flat clock skew                                   91 s      pass
chain-and-phase description                       17 s      pass
chain balance and phase share                     0 s       FAIL
shift simulation (zfe_slice)                      168 s     pass
shift simulation (zfe_top)                        1631 s    pass
four-state simulation after reset                 4 s       pass
================================================  ========  ======

The last line read ``signoff: 20 passed, 1 failed``. The failure is the chain check's phase share (phase 0 carries
36.1% of the flops, at most about a third allowed), the one row of ``signoff/pending``.

Figures
-------

Sign-off of the top (``signoff zfe_top`` above, ``SIGNOFF PASS``, 30 checks with ``record``):
setup +2.45 ps (func SS), +111.7 ps (func TT), +172.5 ps (func FF), +508.9 ps in shift and capture
at SS; hold +4.99 / +6.62 / +3.37 ps (SS / TT / FF) in every mode; clock slew 56.6 ps at TT;
port skew of ``clk`` 40.4 / 31.9 / 28.2 ps (SS / TT / FF, limit 45.45 ps); mean latency of the
port registers of ``clk`` 0.743 / 0.570 / 0.472 ns; IR drop 1.07% (VSS, 7.49 mV) and 1.03% (VDD)
at 384.9 mW; 24,748 cells, 3,817.2 um2; mutants 30 of 30, control 20 of 20.

Sign-off of the slice (``SIGNOFF PASS``, 29 checks): setup +5.52 ps (func SS), hold +2.61 ps
(FF); clock skew 56.1 ps, port skew 38.7 ps (SS), clock slew 17.7 ps; IR drop 0.28% (VDD) and
0.20% (VSS) at 47.09 mW; 15,596 cells, 2,419.4 um2.

Own scripts: flat timing setup +2.5 ps (func SS) and +518.0 ps (shift and capture SS), hold
+5.0 ps at SS and +2.6 ps at FF in every mode; flat skew of ``clk`` 93.7 ps (SS) and 88.8 ps
(FF), ``apb_clk`` 63.2 and 37.6 ps, shift phases 93.7, 61.6, 62.5 and 71.5 ps at SS and 89.6,
59.9, 61.7 and 69.4 ps at FF (limit 100 ps); static IR drop at 1.25 x peak, top func 1.399% /
1.441% and shift 0.742% / 0.800%, slice func 0.529% / 0.573% and shift 0.087% / 0.089% (VDD /
VSS); SLVT 10.1% top, 7.8% slice; hold cells 5.12% top, 4.53% slice; slice utilization 53.81%.

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, as
``scripts/timing/path_excerpts.py`` reads them from this run's sign-off reports
(``build/signoff/zfe_slice`` and ``build/signoff/zfe_top``, read again after the run). The
dominant stage is the cell arc, with the net into it, that adds the most delay on the data path,
or the clock skew where that costs the check more. Shift and capture time the same paths.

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
   func     SS      setup  2.5       ``u_peak.surface_delay[1]$_DFF_P_``          ``g_slice[1].u_broadcast_copy.q[20]$_DFF_P_``  134.2 ps, net and arc to ``wire8112/Y`` (BUFx16f_ASAP7_75t_SL)
   func     SS      hold   5.0       ``u_collector.g_slice[4].word[75]$_DFF_P_``  ``u_collector.g_slice[4].word[73]$_DFF_P_``    61.5 ps, arc CLK to QN of ``u_collector.g_slice[4].word[75]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   func     FF      setup  172.5     ``u_peak.surface_delay[1]$_DFF_P_``          ``g_slice[1].u_broadcast_copy.q[20]$_DFF_P_``  119.7 ps, net and arc to ``wire8112/Y`` (BUFx16f_ASAP7_75t_SL)
   func     FF      hold   3.4       ``u_peak.magnitude[32]$_DFF_P_``             ``u_divider.remainder[32]$_DFF_P_``            clock skew 38.4 ps (launch 438.8 ps, capture 517.6 ps, less 40.4 ps of reconvergence pessimism) over a largest stage of 36.9 ps
   shift    SS      setup  508.9     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         438.0 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   shift    SS      hold   5.0       ``u_collector.g_slice[4].word[75]$_DFF_P_``  ``u_collector.g_slice[4].word[73]$_DFF_P_``    61.5 ps, arc CLK to QN of ``u_collector.g_slice[4].word[75]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   shift    FF      setup  792.0     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         236.6 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   shift    FF      hold   3.4       ``u_peak.magnitude[32]$_DFF_P_``             ``u_divider.remainder[32]$_DFF_P_``            clock skew 38.3 ps (launch 513.4 ps, capture 605.2 ps, less 53.5 ps of reconvergence pessimism) over a largest stage of 36.9 ps
   capture  SS      setup  508.9     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         438.0 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   capture  SS      hold   5.0       ``u_collector.g_slice[4].word[75]$_DFF_P_``  ``u_collector.g_slice[4].word[73]$_DFF_P_``    61.5 ps, arc CLK to QN of ``u_collector.g_slice[4].word[75]$_DFF_P_`` (SDFHx1_ASAP7_75t_L)
   capture  FF      setup  792.0     ``g_slice[5].u_slice``                       ``g_slice[6].u_slice``                         236.6 ps, arc clk to arc_out_valid of ``g_slice[5].u_slice`` (zfe_slice)
   capture  FF      hold   3.4       ``u_peak.magnitude[32]$_DFF_P_``             ``u_divider.remainder[32]$_DFF_P_``            clock skew 38.3 ps (launch 513.4 ps, capture 605.2 ps, less 53.5 ps of reconvergence pessimism) over a largest stage of 36.9 ps
   =======  ======  =====  ========  ===========================================  =============================================  ===============================================================================================================================

Release bars
------------

``signoff run signoff/zfe_slice.toml --release -j 3``, in the same clone once the slice was built:
``SIGNOFF PASS``, 29 checks passed; mutants 29 of 30 at the release bar (the survivor is the
archive data enable, see Mutants in the README) and control 20 of 20.

``signoff run signoff/zfe_top.toml --release -j 4``, in the same clone at commit e55828d once the
top was built, beside ``make signoff``: ``SIGNOFF PASS``, 30 checks passed, among them DRC (4,187 s), LVS,
``slack``, ``clocks``, ``electrical``, IR, ``record``, the gate-level runs (20 of 20) and mutants (30
of 30, control 20 of 20).

Views
-----

``make views`` in the same clone, once ``make signoff`` had built both levels and their views,
built what remained of the hand-off views, the constraints of ``func``, ``shift`` and
``capture`` of each level, and ran no layout stage again.
