Top placement 2: the interface closes, three units of the top do not
======================================================================

The fixes of run 1 were applied: ``set_dont_use`` in every stage, ``repair_design
-max_wire_length 200``, a buffer tree on ``group_scan_en[0]`` with the slice pins on its root, and
the registers that feed four or more slices moved to the middle of the south band before repair::

    Moved 42 broadcast cells to the middle of the row
    Fanout tree of group_scan_en\[0\]: level 1 has 256 buffers
    Fanout tree of group_scan_en\[0\]: level 2 has 16 buffers

The configuration and reset broadcasts and the scan enable then left the list of failing paths.
What remained is logic depth inside three units of the top, measured on the placed database at SS
after ``repair_timing``:

==================================================  ======  =======  =======
path                                                levels  arrival  slack
==================================================  ======  =======  =======
u_collector.totals -> u_reduce.west_sum[29]         32      1141 ps  -291 ps
u_filter.residual -> u_filter.z_product_high[37]    35      1144 ps  -290 ps
run_kv -> u_filter.v_product_low[41]                35      1142 ps  -290 ps
u_peak.middle_1 -> u_peak.denominator_magnitude     31      979 ps   -144 ps
==================================================  ======  =======  =======

The half sums of ``zfe_top_reduce`` add four slice totals as a chain of three 32-bit adders in one
cycle. The gain products of ``zfe_top_filter`` are 32 x 9 signed multiplies, whose final carry
ripples through about fourteen ``MAJx2`` cells. ``zfe_top_peak`` forms ``C0 - 2 C1 + C2``, both
signs and the magnitude in one cycle. Placement cannot recover 290 ps here; the RTL has to split
these stages (the fixes are listed for the top's owner in the team's status notes).

==========================  =============  ==========
figure                      run 1          run 2
==========================  =============  ==========
setup WNS (ps)              -1,313.6       -291.1
setup TNS (ps)              -1,907,720     -59,964
failing endpoints           4,207          543
placed cells (no taps)                     32,482
==========================  =============  ==========

The picture of this run showed the shared logic spilling from the 42.5 um east region into the
north band as far west as slice 4 and into the last channel. Run 3 widened the east region to
51.6 um (45 % density for its sizing) and took the rows out of the channels, which removed 4,655
rows and left 5,042 taps and end caps instead of 14,019::

    Removed 4655 rows from the channels
    setup_wns_ps -316.4
    placed_cells 31844
    tap_cells 5042

The north band still holds 811 flops of ``u_collector`` and 192 of ``u_reduce``, spread from
slice 5 to the east end: each slice's beat registers sit on the way from its ``con_*`` pins to the
east region, which is where wire length puts them. The worst paths are the filter's products
again (-316 ps); the difference to run 2 is placement noise on paths that the RTL has to split.
Hold, routing, overflow and DRC were not run.
