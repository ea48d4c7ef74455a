Slice placement 3: buffer trees for the enable and the reset
==============================================================

Port buffers moved behind scan stitching, so that ``scan_in`` and ``scan_out`` get theirs too.
Without the placer's trial buffering the enable was buffered again by ``repair_design`` alone, and
the path from ``scan_en`` to the SRAM chip enables (``ce_in``, through the gating in
``zfe_line_ram``) failed by 194 ps::

    480.0  480.0 v input external delay
    ...     (11 buffers of the load_slew and wire kinds)
     42.8 1020.9 ^ g_plane[0].u_line_buffer.u_ram_b.u_ram/ce_in (fakeram_256x128)
    -194.2   slack (VIOLATED)

``repair_design -buffer_gain 4`` was tried on the same database and made it worse: a chain of
gain buffers, -2,436 ps.

Fix
---

``detail_place.tcl`` removes the placer's buffers and builds a tree on each net of
``fanout_tree_nets`` (``scan_en`` and ``rst``): the sinks are split by location until every group
has at most 20, a ``BUFx4f`` goes to the centre of each group, and the same is done over the new
buffers. ``scan_en`` then has two levels (256 and 16 buffers) under its port buffer, ``rst`` one (4).

==========================  ============  ============
figure                      before        after
==========================  ============  ============
setup WNS (ps)              -194.2        -0.8
violating endpoints         1,945         1
placed utilization (%)      54.32         54.07
==========================  ============  ============

The remaining endpoint is ``u_schedule.ram_ce_b`` from ``rst``. Hold, routing and DRC were not run.
