Target scripts on deliberately wrong inputs
===========================================

The three target scripts under ``scripts/targets/`` were each run on the routed slice and then on
an input made wrong on purpose, to see them fail. The slice is the routed database of the current
flow (core 116.208 x 174.960 um, 15,500 cells without taps), read from a copy under
``build/targets/``, since the flow rewrites ``build/zfe_slice/`` while it works. The wrong inputs
are kept in ``build/targets/bad/`` together with the short scripts that made them.

Utilization
-----------

``scripts/targets/utilization.tcl`` on the routed slice passes, and fails once its band around
the 54 % sizing point is narrowed from 1 to 0.2 points (``TOLERANCE=0.2``)::

    utilization zfe_slice: PASS, 53.78% (10933.7 um2 of cells and macros in 20331.8 um2 of core)
        against the 54.0% sizing point, accepted from 53.0% to 55.0%
    utilization zfe_slice: FAIL, 53.78% (10933.7 um2 of cells and macros in 20331.8 um2 of core)
        against the 54.0% sizing point, accepted from 53.8% to 54.2%

It had already failed on a real input: the routed slice of run slice_route_5, whose core was sized
before the routed growth was known, reads 55.16 % (exit status 1).

==================  ==========  ==========  ==========  ============
part (um2)          route 5     current     placed      current,
                                                        band 0.2
==================  ==========  ==========  ==========  ============
logic               2,130.1     2,128.9     2,128.2     2,128.9
taps                93.3        94.2        94.2        94.2
clock tree          134.0       134.3       0           134.3
hold buffers        121.9       103.5       0           103.5
port buffers        45.9        45.9        45.9        45.9
SRAMs               8,426.9     8,426.9     8,426.9     8,426.9
core                19,856.8    20,331.8    20,331.8    20,331.8
utilization         55.16 %     53.78 %     52.60 %     53.78 %
verdict             FAIL        PASS        FAIL        FAIL
==================  ==========  ==========  ==========  ============

The placed slice is below the band by design, because the core is sized for the routed cells.

Hold-buffer area
----------------

``scripts/targets/hold_area.tcl`` counts the buffers that ``repair_timing -hold`` names
``hold<N>`` (all 1,420 in the current slice are ``BUFx2_ASAP7_75t_R``) and every platform delay
cell (``HB*``) under any name. The wrong input is a copy of the routed slice with 1,400 more
``BUFx2_ASAP7_75t_R`` named ``hold9000`` to ``hold10399`` and ten ``HB1xp67_ASAP7_75t_R`` named
``eco_delay_<n>``, unconnected. Exit status 1::

    hold area zfe_slice: PASS, 1420 hold buffers and 0 delay cells, 103.5 of 2412.7 um2 (4.29%, limit under 8.0%)
    hold area zfe_slice: FAIL, 2820 hold buffers and 10 delay cells, 206.2 of 2515.3 um2 (8.20%, limit under 8.0%)

A first copy with 1,100 extra buffers still passed at 7.39 %, as it should.

Static IR drop
--------------

``scripts/targets/ir_drop.tcl`` in shift mode passes on the routed slice with 1.5 mV on each
rail. The wrong input is a copy of it in which three of every four M5 straps of each rail were
removed (18 of 25), with the M3 and M4 patches and the vias of the M2 to M6 stacks on them. The
M1 and M2 rails then reach M6 only every 21.6 um. Exit status 1::

    ir drop zfe_slice shift VDD: FAIL, 8.57 mV (1.224% of 0.7 V, limit 1.0%) at clkbuf_4_3__f_clk_regs (48.01, 74.79) on M1
    ir drop zfe_slice shift VSS: FAIL, 7.93 mV (1.132% of 0.7 V, limit 1.0%) at input2503 (48.63, 75.06) on M1
    ir drop zfe_slice shift: FAIL, 27.5 mW at 1.25 times the 22.0 mW peak (SS corner, 6 SRAMs at 3.0 mW, ...)

==========================  ===============  ================
slice, shift, 27.5 mW       full grid        M5 straps 1 in 4
==========================  ===============  ================
VDD worst drop              1.51 mV (PASS)   8.57 mV (FAIL)
VSS worst drop              1.51 mV (PASS)   7.93 mV (FAIL)
==========================  ===============  ================

The top's run, without the slice's power file of the same mode, stops before the analysis
(``SLICE_POWER`` pointed at a missing file)::

    ir drop zfe_top func: FAIL (no slice power for func (build/targets/bad/none.power))

Corrected IR script and the bump sources
----------------------------------------

The IR script's solve moved into a session of its own, the top's feed points moved to the bumps,
and a generator writes those points. Each changed check was given a bad input once, and each
printed a failure and exited with status 1:

- the slice's own grid thinned (three of every four M5 straps removed, a copy of the routed
  slice)::

    ir drop zfe_slice func VDD: FAIL, 30.50 mV (4.841% of 0.63 V, limit 1.0%) at _14997_ (84.24, 86.13) on M1

- the VDD and VSS source lists swapped in a copy of the top's sign-off configuration::

    ir drop zfe_top shift: FAIL (source M9 (21.614, 66.660) of VDD is not on an M9 strap of VDD)

- a power table that names an instance the database does not hold::

    ir solve: FAIL (no instance no_such_cell)

- the source generator run on the old top grid (M9 at 50 um per rail), which leaves the
  configuration untouched::

    bump sources: FAIL (no strap crossing of VSS under the bump at 30.28, 77.60)

Checks that cannot run
----------------------

Each script was also started on a database path that does not exist, and the IR script without a
mode. Each printed a failure and exited with status 1::

    hold area zfe_slice: FAIL (no database build/targets/none.odb)
    utilization zfe_slice: FAIL (no database build/targets/none.odb)
    ir drop zfe_slice : FAIL (MODE must be func or shift)

Not checked
-----------

The IR script's failure on a supply source moved away was not tried. A source is attached to the
top-layer nodes nearest to it, so a point moved off the grid still lands on the nearest strap and
only raises the drop, as the thinned grid above does. No wrong input was made for the top's
databases, whose IR figures already fail on the unmodified placed top.
