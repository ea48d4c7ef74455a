Slice route 8: the denser M5 grid
=================================

The own IR script, corrected (record ``power_grid_1.rst``), read 6.91 / 6.34 mV (1.10 / 1.01 % of
0.63 V) in func at 1.25 times the peak on the slice of run slice_route_6, over the 1 % share of the
slice. Most of the drop sat in the M1 and M2 rails and the M2 to M5 via stacks near the clock
buffers between the SRAM rows. The M5 straps now stand at 2.7 um per rail instead of 5.4 um, and
the top's M7 straps, which feed the slice's M6 pins, at 2.7 um per rail instead of 10.8 um. The
slice (five scan chains, as in slice_route_7) went through ``make slice-final slice-views`` and a
full ``signoff run signoff/zfe_slice.toml``.

=================================  ======================  ======================
figure                             route 7                 route 8
=================================  ======================  ======================
M5 straps per rail                 5.4 um                  2.7 um
placed cells                       15,568                  15,498
utilization (own script)           53.81 %                 53.78 %
setup func SS / TT / FF            +23.9 / +127.1 / +181.5  +5.9 / +116.0 / +175.3 ps
setup shift and capture SS         +242.2 ps               +224.2 ps
hold SS / TT / FF (every mode)     +6.3 / +8.7 / +4.9 ps   +6.7 / +8.2 / +6.7 ps
clock skew, port skew              67.1, 42.3 ps           47.9, 32.1 ps
clock slew at TT                   35.2 ps                 54.9 ps
IR drop (sign-off, workload)       0.34 %                  0.22 %
IR drop func at 1.25 x peak (own)  not run                 0.586 / 0.572 %
IR drop shift at 1.25 x peak (own) not run                 0.087 / 0.089 %
SLVT share (own script)            8.0 %                   7.9 %
hold buffers (own script)          4.46 %                  4.30 %
register latency SS / FF           305.0 / 152.2 ps        313.4 / 155.3 ps
=================================  ======================  ======================

The straps take about 14 % of the M5 tracks, and the routes they displace cost the slowest path
18 ps at SS, which still meets the period with 5.9 ps to spare. The sign-off run's ``record``
check failed on that move (26.3 ps recorded against 5.9 ps, within 18.2 ps allowed), and the
figures were recorded again with ``--record`` on this layout. Every other check passed.
