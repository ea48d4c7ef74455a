Slice route 6: core sized for the routed cells, straps at the SRAM row ends
==========================================================================

Route 5 met timing but read 55.16 % utilization against 54 %, and the first full sign-off run on
it failed static IR drop on both rails, with the worst drop at clock tree buffers next to an SRAM
column::

    fail drop/VDD: 0.86186 % (at most 0.8), 6.03 mV at clkbuf_4_6__f_clk_regs (48.006, 71.55)
    fail drop/VSS: 1.1414 % (at most 0.8), 7.99 mV at clkbuf_4_7__f_clk_regs (48.006, 71.28)

Utilization
-----------

The core was sized from the placed area with 10 % of growth over the scan-swapped netlist. The
tree, hold and port buffers then took the routed standard cells to 2,534 um2 (taps included)
against 2,080 um2 of netlist and scan growth, a growth of 22 %. The floorplan now sizes the core
with that routed growth, which gives 116.208 x 174.960 um in place of 114.912 x 172.800 um.

Drop at the row ends
--------------------

The rows end a halo away from each SRAM column, and at three of the four such ends the nearest M5
strap pair lay 3.8 to 4.8 um inside the rows (the next pair falls over the halo and reaches no
rail). The M1 and M2 rails there are fed from one side only, and the clock tree buffers next to the
SRAM clock pins sit at exactly those row ends. The grid now adds a
strap pair 0.2 um inside every row end whose nearest regular pair is more than 1 um away.

Results
-------

Both runs went through ``make slice-final`` and a full ``signoff run signoff/zfe_slice.toml``.

=================================  ===============  ===============
figure                             route 5          route 6
=================================  ===============  ===============
core (um)                          114.912 x 172.8  116.208 x 174.96
utilization (own script)           55.16 %          53.78 %
IR drop VDD / VSS (sign-off)       0.86 / 1.14 %    0.37 / 0.39 %
setup, worst over modes (SS)       +25.3 ps         +26.3 ps
hold, worst over modes (FF)        +5.1 ps          +4.9 ps
hold buffers (own script)          5.0 %            4.29 %
router violations                  0                0
=================================  ===============  ===============

The full run on route 6 failed only ``gatesim`` (test=scan, seeds 1 and 3), a testbench fault
that is described in the commit that fixed it. ``signoff run --only gatesim`` then passed 20 of
20 items on the same layout. The static IR drop at 1.25 times the peak (own script) still fails
in func, see the README.
