Slice routes 9 and 10: the measured port budgets, a hold budget on the beat outputs, split leaves
==================================================================================================

The slice's port budgets had rested on an estimate of the top's share (90 ps); measured on the
routed top they were up to 42 ps tight for ``pix_*``, ``scan_in`` and ``arc_*``, and the shift
archive hop could not hold by construction (specification, Timing budgets). Flat timing of run
top_route_14 also missed hold at func FF on 24 of the top's beat delay registers, whose clock comes
from the tap beside each slice, up to 63 ps after the slice's mean register arrival.

Changes
-------

- ``constraints/zfe_slice.sdc``: func 545 ps for ``pix_*`` and ``scan_in``, 600 ps for ``con_*``,
  475 ps for ``arc_*``; shift and capture 2,200 ps for ``pix_*`` and ``scan_in`` and 4,355 ps for
  ``arc_*``. ``con_*`` hold 60 ps past the slice's mean register arrival
  (``set_output_delay -min -60``), so that each slice pads its 17 beat outputs itself.
  Before any rebuild, the layout of run slice_route_8 was timed with these constraints in a
  scratch session at SS (func and shift): every class kept positive setup, ``pix_*`` +42.7 ps,
  ``con_valid`` +98.1 ps, ``arc_out_data`` +199.7 ps in func; the worst path (+5.9 ps,
  ``cfg_threshold`` into ``in_threshold``) does not change.
- ``flow/slice_cts.tcl`` (run slice_route_10): sinks farther than 40 um from their leaf buffer go
  behind a buffer of their own, one for each group of such sinks.

Run slice_route_9
-----------------

Built from an empty ``build/`` in a fresh clone of commit b71a2a3 (``make slice-final
slice-views``, 8 threads). The tree step put 1,077 hold buffers in (1,010 on the same placement
flow before, slice_route_8). ``signoff run signoff/zfe_slice.toml --record`` then failed one
check, ``clocks``: one leaf buffer beside the archive, at y = 117 um, drove two of the archive's
output registers at y = 4.5 um and four at y = 172 um, and those six read 68 to 91 ps of clock
slew at TT (limit 60 ps). ``slack``, DRC, LVS, IR and the other checks that had run passed; the
run was stopped during the gate-level runs. The tree builder was given clusters of at most 25 um,
so the stray sinks are its own leftovers.

Run slice_route_10
------------------

The same clone's placement (commit 65d1ff9), from the tree step on. Four leaves were split
(seven registers behind four new buffers). ``signoff run signoff/zfe_slice.toml --record``
(6 jobs): ``SIGNOFF PASS``, 28 checks.

==========================================  =========================  =========================
figure                                      route 8                    route 10
==========================================  =========================  =========================
setup func SS / TT / FF                     +5.9 / +116.0 / +175.3 ps  +5.5 / +117.4 / +175.5 ps
setup shift and capture SS                  +224.2 ps                  +140.2 ps
hold SS / TT / FF (every mode)              +6.7 / +8.2 / +6.7 ps      +17.2 / +12.8 / +2.6 ps
output hold of ``con_*`` at FF              (no budget)                +6.1 ps (60 ps budget)
clock slew at TT                            54.9 ps                    17.7 ps
port skew SS / TT / FF                      32.1 ps (SS)               38.7 / 27.0 / 27.1 ps
IR drop (sign-off, workload)                0.22 %                     0.28 % VDD / 0.20 % VSS
cell area                                   2,412.4 um2                2,419.4 um2
power (workload, TT)                        47.07 mW                   47.09 mW
wire length                                 146,220 um                 146,740 um
utilization (own script)                    53.78 %                    53.81 %
SLVT share (own script)                     7.9 %                      7.8 %
hold buffers (own script)                   4.30 %                     4.53 % (1,504 cells)
IR drop func at 1.25 x peak (own)           0.586 / 0.572 %            0.529 / 0.573 %
IR drop shift at 1.25 x peak (own)          0.087 / 0.089 %            0.087 / 0.089 %
==========================================  =========================  =========================

The shift setup fell to +140.2 ps at SS because the archive hop now leaves the slice 495 ps
(``arc_in_valid`` into the archive's clock gate). The port skew at SS is set by one of the two
registers that the split moved behind their own buffer (``arc_out_data[3]``, 38.7 ps after the
mean; limit 45.45 ps).
