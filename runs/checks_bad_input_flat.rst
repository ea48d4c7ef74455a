Flat timing and skew scripts on deliberately wrong inputs
==========================================================

``scripts/timing/flat.py timing`` and ``scripts/timing/flat.py skew`` were each run on inputs
made wrong on purpose, to see them fail. The wrong inputs were scratch copies under
``build/flat/bad/`` and are not kept.

The runs of the first three sections used the routed slice (``final.v`` and ``final.spef``) and a
top that was not routed: a database of its clock tree stage, with its wires estimated from
placement (``scripts/timing/flat_prepare.tcl``, ``FLAT_TOP_WIRES=estimated``). The first two runs
took the tree before balancing, the buffer chain the balanced one. The last section used the
routed top. Every one of these tops misses timing and skew, so every run below ends in FAIL with
or without the fault. What each run shows is that the fault itself is found and reported.

Missing top parasitics
----------------------

``FLAT_TOP_SPEF`` named a file that does not exist. The driver stopped before any session and
exited with status 1::

    FLAT-ERROR cannot read top_spef /work/main/build/flat/bad/no_such_top.spef
    flat timing: FAIL (inputs)

With ``FLAT_TOP_WIRES=ideal`` instead, the sessions run without top parasitics, the report and
the summary say so on their first lines, and the run ends in FAIL even where every session
passes::

    WARNING: the top's wires are ideal, not extracted: development figures only

Slice netlist and parasitics from different routes
--------------------------------------------------

The slice netlist of one route was given with the SPEF of the route before it. OpenSTA matched
most names, so the timing figures looked plausible, but it warned on every net whose name had
changed while it read the parasitics. The driver counts a warning during loading as an error, so
the session ended in ERROR and the run in FAIL::

    Warning 1650: .../slice_inner.spef line 314494, net scan_entree_0_2262461 not found.
    Warning 1651: .../slice_inner.spef line 314468, g_plane\[2\].u_focus.measure\[1\]$_SDFF_PP0_
      not connected to net g_slice[0].u_slice/_00000_.
    func     SS        -5005.7 -1559497.6  606  -4170.6 -1667812.4  1110  1439  47561  47s  ERROR
    flat timing: FAIL (1 of 1 sessions)

A copy of the top SPEF with a name map (nets and instances as ``*index``, units NS, PF and OHM, as
the extractor writes them) gave exactly the figures of the plain copy, so the join of the slices'
port nets to the top's nets does not depend on the form of the top's file.

Slice clock delayed by a buffer chain
-------------------------------------

Ten ``BUFx2_ASAP7_75t_R`` were inserted between ``g_slice[3].u_clock.u_mux/Y`` and the clock pin
of ``g_slice[3].u_slice``, in copies of the top netlist and SPEF (1 fF on each new net). The skew
report moved the whole of slice 3 by 293 ps, and the timing report found the hold misses that
follow on the archive bus into slice 3 and on the top's broadcasts to it::

    clk         28414 registers, arrival   848.5 to  1377.8, mean  1085.8, spread  529.3
      g_slice[2].u_slice     g_slice[2].u_clock       3093   1041.8   1083.4   1056.5    41.6
      g_slice[3].u_slice     g_slice[3].u_clock       3093   1336.3   1377.8   1351.0    41.5
      g_slice[4].u_slice     g_slice[4].u_clock       3093   1037.9   1079.5   1052.6    41.6
    SKEW-FAIL func SS: clk skew 529.3 ps over 100 ps
    SKEW-FAIL shift SS: shift_ph3 skew 208.0 ps over 100 ps

      slice to slice   hold  g_slice[3].u_slice/u_archive.arc_out_data[52]$_DFF_P_/D

=============================================== ================ ================
figure                                           unchanged        chain of ten
=============================================== ================ ================
slice 3, mean clk arrival at SS (ps)             1058.1           1351.0
clk spread over the eight slices, SS (ps)        56.1             348.9
clk spread over every register, SS (ps)          440.7            529.3
shift_ph3 spread, SS (ps)                        168.4            208.0
worst hold slice to slice, func FF (ps)          -4.4 (43)        -132.6 (272)
worst hold top to slice, func FF (ps)            -35.8 (221)      -132.9 (196)
=============================================== ================ ================

Counts in brackets are the violating endpoints among the worst 20,000 of each path group.

Top parasitics incomplete on the routed top
--------------------------------------------

On the routed top (``final.v``, ``final.spef`` and ``final.def`` of both levels) the first run
reported 3,249 partially annotated drivers in every session, each a top net that enters a slice
(``_19807_/Y`` with the load ``g_slice\[7\].u_slice/hold4847/A`` unannotated). The extractor
writes the slice instances as ``g_slice\[7\]\.u_slice``, with the dot escaped, and the join of
the slices' port nets matched only the form without that escape, so it joined nothing. It said so
only in a warning of the prepared inputs::

    top parasitics (extracted): 26731 nets, 0 joined at 0 slice pins
    WARNING: 5048 slice port nets met no top net

Names are now compared without their escapes, and a slice port net that meets no top net stops
the run. The same run also accepted 778 drivers without parasitics because their nets had no
load. Each was checked in the DEF and the database: 736 are clock tree dummy loads with the output
unconnected, 38 are unused tie cells (six in the top, four in each slice), and
``clkbuf_leaf_2_clk_core`` to ``clkbuf_leaf_4_clk_core`` and ``wire5727`` drive nets that hold only
their driver and no wire. The driver now reads both DEFs, stops when a net with routed wire is
missing from a SPEF, and lists the nets without wire. A session accepts a driver without
parasitics only if its output is unconnected or its net is on that list, and the report gives the
reason for each.

======================================= ================== ==================
func SS, routed top                      before the fix     after the fix
======================================= ================== ==================
slice pins joined                        0                  5048
partially annotated drivers              3249               0
drivers without wire, accepted           778 (no reason)    778 (with reason)
worst hold (ps)                          -337.1             -337.1
hold TNS (ps)                            -303574.1          -286302.0
hold violators                           3408               3231
setup TNS (ps)                           -53028.5           -53041.4
======================================= ================== ==================

Four inputs were then made wrong on purpose, each with the routed top and slice:

- A top SPEF without every hundredth net (267 nets) stopped before any session::

      FLAT-ERROR .../top_dropped.spef: 267 of the top nets with routed wire have no parasitics
      (for example _00099_, _00199_, _00299_, _00399_, _00499_)

- A top SPEF with its header and name map but no net stopped the same way (26,731 nets).
- A top SPEF with ``g_slice\[7\]\.u_slice`` renamed in the name map stopped at the join::

      FLAT-ERROR 631 slice port nets met no top net, so their wire would be lost

- To see the check in the session, which the two checks above now shadow, 53 nets were left out
  of a copy of the prepared ``top_joined.spef`` and the session was run on it. It counted every
  driver of those nets and failed::

      none _15402_/Y (its net is not among the nets without wire)
      FLAT-FAIL func SS: setup -322.2 ps, hold -337.1 ps, 53 drivers without full parasitics

Port reference inside a slice
-----------------------------

The flat session filters the registers that the SDC's ``at_mean_arrival`` ranks to the top's
own, since sign-off, which times each slice as a macro, never sees the slices' registers
(``scripts/timing/flat_design.tcl``). A scratch copy of the session script with that filter off
was run on the routed top of run top_route_14 (func, FF). The helper then took a register inside
slice 0 as the reference of ``clk``, and the session stopped before timing with status 1::

    flat: ports of apb_clk count from u_regs.reg_load_z[14]$_SDFFE_PN0P_/CLK, the top's register nearest its mean arrival
    FLAT-ERROR port reference of clk is g_slice[0].u_slice/g_plane[0].u_line_buffer.capture_b[26]$_DFF_P_/CLK, inside a slice

With the filter on, the same session took ``u_collector.g_slice[0].word[57]$_DFF_P_/CLK``.

Not checked
-----------

No run here passed, because the top misses setup and hold in the routed layout as well, so no
fault was seen to turn a passing run into a failing one. The phase assignment check of the shift
mode (slice k on phase k mod 4, the top on phase 0) was not run on a netlist with a slice moved to
the wrong phase.
