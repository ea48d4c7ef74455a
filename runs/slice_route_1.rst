Slice route 1: clock tree, SRAM taps and the first GDS
======================================================

The slice went from ``placed.odb`` through ``make slice-final`` to a routed, filled GDS, on 8
threads in about 9 minutes (tree and repair 1.5, global and detailed route 6, fill, extraction and
GDS 0.7). The tree is built from ``BUFx12f`` with the SRAM clock pins taken off the clock net, and
each SRAM is then hung on a ``BUFx4f`` of its own, fed from the ungated tree net that the timer
puts nearest 50 ps ahead of the registers' mean at FF. Global route had no overflow and detailed
route ended clean::

    [INFO GRT-0096] Final congestion report:
    Total          1795951        252532           14.06%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

SRAM taps
---------

The first tap choices came from an estimate alone and were tens of ps late, because the SRAM's
25 fF and the wire to a far tree net were not in it. A correction by the first error then picked
gated nets (``capture_clk_b``, ``u_archive.data_clk``), which would clock an SRAM only when its
capture registers load. The candidates are now limited to the ungated tree, and up to eight of them
are tried with the timer for each SRAM.

==============================================  ================  ====================  ============
tap choice                                      SRAM offset, FF   hold buffers          area share
==============================================  ================  ====================  ============
estimate only                                   6 to 31 ps        1,212                 3.7 %
estimate, corrected (two taps behind gates)     (wrong)           stopped (RSZ-0060)
ungated nets, corrected                         -38 to +51 ps     2,966                 8.6 %
ungated nets, timer tries eight                 16.5 to 42.8 ps   1,310                 4.0 %
==============================================  ================  ====================  ============

At SS the same taps give offsets of 38.6 to 78.8 ps. The upper SRAMs of each column have their clock
pin at the die's north edge, 90 to 110 um from any early tree net, which is why
``g_plane[0].u_line_buffer.u_ram_b`` stays at 16.5 ps.

Sign-off
--------

``signoff run signoff/zfe_slice.toml --only placement,macros,grid,routing,antenna,slack,clocks,electrical``
passed placement, macros, grid, routing and electrical. Antenna is not applicable (the ASAP7
technology LEF has no antenna rules). Two checks failed::

    fail setup/func/SS: -0.003458 ns (at least 0), cfg_threshold[15] to in_threshold[15]$_DFF_P_/D;
         11 of 7045 endpoints miss
    fail port_skew/func/FF/clk: 0.055547 ns (at most 0.04545), in_pixel[45]$_DFF_P_/CLK at 0.2191,
         mean 0.1635; 36 of 366 port registers over

The setup miss is a chain of ten hold buffers on each ``cfg_threshold`` input. The SDC places port
delays at the registers' mean clock arrival, and the flow read it before the tree's parasitics
existed, so the reference pin was chosen from ideal clock wires. At global route the hold repair
then saw ``in_threshold[6]`` clocked 115 ps after its reference and added 648 buffers. The fix is
in slice_route_2.

============================  ========  ========  ========
figure (sign-off)             SS        TT        FF
============================  ========  ========  ========
setup WNS func (ps)           -3.5      119.9     185.1
hold WNS func (ps)            15.4      13.8      5.1
setup WNS shift/capture (ps)  214.8     338.2     403.4
hold WNS shift/capture (ps)   15.4      13.8      5.1
============================  ========  ========  ========

Clock skew was 75 ps, the clock slew at the registers 31.3 ps at TT (limit 60), latency 280 ps.
The design had 1,958 hold buffers after route (142.7 um2, 5.9 % of the 2,433.1 um2 cell area),
16,000 cells, and 144,698 um of signal wire after detailed route.
