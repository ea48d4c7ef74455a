=================
Integration notes
=================

Singaraja-ZFE is delivered as one hardened top, ``zfe_top``, that contains
eight instances of the hardened slice ``zfe_slice`` in a row. These notes
cover what chip integration needs beyond the design and interface
specifications, which define the behaviour, the budgets and the register map.

Views
=====

``make views`` builds every view of both levels from the checkout. It takes
each level to GDS (``slice-final``, ``top-final``) and then writes the
abstracts and timing models (``slice-views``, ``top-views``). The views are
written under ``build/`` and none of them is committed. The chain-and-phase
description is the one file that goes with them and is committed, as a
document, together with its generator.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - File
     - Written by
     - Checked by
   * - GDS
     - ``zfe_top``
     - ``build/zfe_top/final.gds``
     - ``make top-final``, finish stage, which merges the kit's cell layouts
       and the slice's GDS, so the eight slice instances are in it
     - sign-off ``drc`` and ``lvs`` of the top
   * - GDS
     - ``zfe_slice``
     - ``build/zfe_slice/final.gds``
     - ``make slice-final``, finish stage
     - sign-off ``drc`` and ``lvs`` of the slice, and the top's ``levels``,
       which takes the slice's own run on this GDS
   * - LEF abstract
     - ``zfe_slice``
     - ``build/zfe_slice/zfe_slice.lef``
     - ``make slice-views``, ``write_abstract_lef`` on the final database
     - the top's ``macros`` (LEF, Liberty and model agree on pins) and
       ``lvs``
   * - Liberty, SS, TT and FF
     - ``zfe_slice``
     - ``build/zfe_slice/zfe_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make slice-views``, one session per corner (see below)
     - the top's ``macros``, ``corners`` and ``slack``, and flat timing
       across both netlists (``scripts/timing/flat.py``)
   * - Verilog netlist
     - both levels
     - ``build/<level>/final.v``
     - finish stage, from the final database after fill, with the scan
       chains, the clock trees and the fill and tap cells
     - sign-off ``equiv``, ``rtl``, ``structure`` and ``gatesim`` on the
       final database that the file is written from, and flat timing, which
       reads the file
   * - SPEF
     - both levels
     - ``build/<level>/final.spef``
     - finish stage, one extraction for every corner
     - flat timing, which fails on a routed net without parasitics, and the
       IR drop script (``scripts/targets/ir_drop.tcl``)
   * - SDC, flow constraints
     - both levels
     - ``build/<level>/final.sdc``
     - finish stage, the constraints with ``ZFE_MODE`` unset and propagated
       clocks
     - none
   * - SDC, sign-off modes
     - both levels
     - ``constraints/zfe_slice.sdc``, ``constraints/zfe_top.sdc`` read with
       ``ZFE_MODE`` set to ``func``, ``shift`` or ``capture``
     - committed sources
     - sign-off ``sdc``, ``constrained``, ``exceptions``, ``corners`` and
       ``slack`` in every mode
   * - SDC per mode, resolved
     - both levels
     - ``build/<level>/<level>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``make mode-sdcs`` (part of ``make views``), ``flow/mode_sdc.tcl``:
       the committed SDC read with the mode set on the routed layout and
       written back, with the port delays as numbers against a reference
       register pin
     - none; the same constraints as read by sign-off
   * - LEF abstract and Liberty
     - ``zfe_top``
     - ``build/zfe_top/zfe_top.lef``, ``zfe_top_SS.lib`` and so on
     - ``make top-views``, as for the slice
     - none
   * - Chain-and-phase description
     - ``zfe_top``
     - ``doc/scan_chains.txt``
     - ``scripts/scan/chain_description.py`` from the final databases of
       both levels, in ``make signoff``
     - the chain balance and phase share check
       (``scripts/scan/chain_check.py``) and the shift simulations
       (``scripts/scan/shift_sim.py``)

Each Liberty model of the slice is written in an OpenROAD session of its
own, which loads that corner's cell libraries, the routed slice and its SPEF.
Its constraints are the slice SDC with every ``set_driving_cell`` removed
(``build/zfe_slice/views_<corner>.sdc``), so the clock port has no driving
cell. Otherwise ``write_timing_model`` would count the port driver into every
arc. In its place the clock port gets the slew that the top's slice clock
muxes deliver (116, 75 and 54 ps at SS, TT and FF, the mean of the eight
slices on run top_route_12; ``flow/views_zfe_slice.tcl``), since with an
ideal edge the model's insertion, clock-to-output arcs and hold constraints
came out 3 to 5 ps short at FF.

``write_timing_model`` gives each output one clock-to-output arc, taken from
the latest path: the upper end of every pin's capacitance range and the
slower edge, without derates. The level above derates that arc, but for hold
it should start from the earliest path, which on the slice at FF lies about
10 ps sooner. The TT and FF models, where hold binds, therefore carry the
earliest arcs: ``flow/views.tcl`` measures, in the model's own session, the
earliest and the latest arrival at each output for each edge and each load of
the table, without derates, and moves the arc by the difference (at FF 9.9 ps
on the mean, 7.6 to 11.2 ps; at TT 13.8 ps). The SS model keeps the latest
arcs, for setup; the top's setup at TT and FF has over 170 ps to spare. Even
so, a model lumps the clock pin's load into one capacitance and the output
pin's wire is counted both in the arc and in the pin's capacitance, so the
top's check at a slice's edge still reads hold some 16 to 19 ps better than
flat timing (FF, run top_route_12). The top's hold ECO mends the endpoints
at a slice's edge to a 20 ps larger target where the hold-cell budget allows
(``flow/top_hold_eco.tcl``), and flat timing is the check that sees the rest.

The top's flow reads the slice through this LEF and these models. In
the same session setup, ``VIEW=latency`` writes the mean clock insertion of
the slice's registers at SS and FF (``build/zfe_slice/zfe_slice_<corner>.latency``),
which the top's clock balance aims at; it is a flow file, not a hand-off view.

On runs slice_route_8 and top_route_14 every sign-off check named in the
table passed on both levels (``SIGNOFF PASS``); the shift simulations
passed on both levels (release run 3, on top_route_12, and the top's again
on top_route_14). The IR drop script passes at both levels; flat timing and
the phase share ran on these views and miss their limits. Each
miss is listed with its figure and cause in ``signoff/pending``.

Some views are not what a chip team might expect, and the integrator should
know the following.

* The SRAM ``fakeram_256x128`` has no layout. It stays an empty cell in both
  GDS files, and its instances must be replaced by the real memory's layout.
* The SPEF comes from one extraction with the kit's single rule file, and the
  same file serves SS, TT and FF. No SPEF is written per corner.
* ``final.sdc`` holds the flow's constraints. The top's has every clock at
  once with ``test_mode`` and ``scan_en`` left free, with the stops that keep
  each clock mux input to the clock its mux passes from it and the ports'
  test budgets beside the functional ones (``flow/clock_network.tcl``), and
  the slice's has its functional clock with ``scan_en`` left free. Neither is
  a sign-off mode.
  The files of each mode (``<level>_<mode>.sdc``) are the ones to use.
* Both committed constraint files source ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``, which sets port delays from the mean clock arrival at
  the registers, so they must be read where that file is installed. The
  files of each mode that ``make mode-sdcs`` writes need no such file: the
  arrivals are resolved on the routed layout into delays against a
  reference register pin. Their comments, which give each exception's
  reason, stay in the committed files.
* The SRAM has only a typical view, so every timing figure that involves an
  SRAM pin is an estimate.
* The top's sign-off timing uses the slice's Liberty model, which leaves out
  the paths inside the slices. Flat timing across both netlists with both
  SPEF files is the binding figure.

Placement and ports
===================

The top is a long, low rectangle with the slices in a row, and its outline
is derived in the design specification's floorplan, together with its
routing layers and power bumps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - south, under each slice
     - that slice's bits of ``pix_valid``, ``pix_last``, ``pix_plane0``,
       ``pix_plane1``, ``pix_plane2``, ``scan_in`` and ``scan_out``
   * - south, centre
     - ``clk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``
   * - north, over each slice
     - that slice's bits of ``fuse_valid``, ``fuse_pixel``, ``fuse_plane``
   * - west
     - ``arc_in_valid``, ``arc_in_data``
   * - east
     - ``arc_out_valid``, ``arc_out_data``, ``apb_clk``, ``apb_rst_n``,
       ``apb_p*``, ``sp_valid``, ``sp_z``, ``sp_surface``, the top's own
       ``scan_in`` and ``scan_out`` bits

The external delays assumed at the ports are the specification's, listed
with the port windows in the design specification. The receiver and the frame
writer must meet them at the ports, with the pixel ports driven from flops on
``clk``.

Clocks
======

``clk`` (1.1 GHz) and ``apb_clk`` (up to 100 MHz) are asynchronous to each other and
need no phase relation. ``scan_clk`` (800 MHz) is used only while
``test_mode`` is 1. The design crosses between ``clk`` and ``apb_clk`` on its
own, and the SDC bounds those crossings with ``set_max_delay`` and no hold
check.

The clock muxes that select between functional and test clocks are static.
Change ``test_mode`` only while ``clk``, ``apb_clk`` and ``scan_clk`` are
stopped, so that no mux output can glitch.

Resets and start-up
===================

Both resets are asynchronous at the ports and synchronous inside, so their
clock must run while they are low. Their minimum lengths and their effects
are given in the interface specification. A normal start is this:

#. Start ``clk`` and ``apb_clk`` with ``test_mode`` at 0.
#. Hold ``rst_n`` and ``apb_rst_n`` low for their minimum lengths and release
   them in either order.
#. Write THRESHOLD, PLANE_STEP, KZ, KV and MIN_CONTRAST.
#. Load the start position of each surface with LOAD_Z, LOAD_V and LOAD_CMD,
   and wait until LOAD_CMD reads PENDING = 0.
#. Write CTRL with ENABLE = 1 and the active surface.

The first setpoint follows the first complete line after enable. It is a
prediction from the loaded state, ``LOAD_Z + 3 * LOAD_V``, because the filter
first advances z by v and then issues ``z + 2v``. After a test
session both resets must be applied again, because the flops hold scan data.

Stage controller and receiver
=============================

``sp_z`` is in the same units as PLANE_STEP. A positive peak offset means
that the sharpest focus lies toward plane 2, so the receiver must deliver the
row group whose focal plane is lowest in the stage's z direction as plane 0
and the highest as plane 2. ``sp_z`` changes only with ``sp_valid`` and holds
for the rest of the line, and the stage controller latches it in blanking.
The setpoint is issued after each enabled line, also when the line could not
be measured, and then carries the filter's prediction.

The archive bus has no back-pressure. Words sent while the core is in reset
are lost.

Test
====

Scan is full. In test every flop of the slices and the top runs on one of
four 200 MHz shift phases, which the design derives from ``scan_clk``
(800 MHz). Slice k runs on phase ``(k + 8 - NUM_SLICES) mod 4`` and the top's
flops run on phase 0, so with eight slices phase 0 clocks slices 0 and 4 and
the top, phase 1 slices 1 and 5, phase 2 slices 2 and 6 and phase 3 slices 3
and 7. Every chain stays inside one slice or inside the top, so each chain
shifts on one phase and needs no lockup latch.

Chain-and-phase description
---------------------------

The chains are ordered by placement, so they change with every layout. The
chain-and-phase description (``doc/scan_chains.txt``) is written from the
final databases of both levels and is the only source for pattern
generation. Its first line gives the counts and its ``chain`` lines give each
chain. With the chain lengths planned in the design specification, the first
line and the first chain of slice 0 and of the top would read like this:

.. code-block:: text

   design zfe_top num_slices 8 slice_chains 5 top_chains 7
   chain scan_in[0] scan_out[0] 0 g_slice[0].u_slice 0 619 yes 0
   chain scan_in[40] scan_out[40] 0 top 0 603 no 0

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``num_slices``, ``slice_chains``, ``top_chains``
     - slices, chains per slice, chains of the top's own flops
   * - ``scan_in``, ``scan_out``
     - the port bits of the chain
   * - phase
     - the shift phase that clocks every flop of the chain
   * - owner, owner chain
     - the slice instance or ``top``, and the chain's number there
   * - length
     - flops on the chain, which is the number of shift cycles that a bit
       needs from ``scan_in`` to ``scan_out``
   * - inverting
     - ``yes`` when ``scan_out`` shows the complement of the bit shifted in
       ``length`` cycles earlier
   * - entry inversion
     - inversion between the top's ``scan_in`` port and the slice's chain

The lines after the chain table list every chain's flops in shift-in order
with an inversion bit each. The scan flops have only an inverted output, so
the bit stored in a flop is the bit at the chain's ``scan_in`` XOR the flop's
inversion bit. When a chain is unloaded, the bit at ``scan_out`` for a flop
is its stored value XOR its inversion bit XOR the chain's ``inverting``
column. The inversion bits of the slice chains count from the slice's own
``scan_in`` pin, so for those the chain's entry inversion is added in both
rules.

The slice has five chains and the top seven, which gives 47 scan port bits
(``5 x NUM_SLICES + 7``). Bits ``5k`` to ``5k + 4`` are slice k's chains 0 to
4, and bits 40 to 46 are the top's chains 0 to 6. The design specification
puts the slice chains at 618 or 619 flops and the top chains at 603 or 604.
The lengths of the delivered layout are those of the description, which must
come from the same databases as the GDS.

Phase edges
-----------

While ``test_mode`` is 0 the phase counter is cleared, so phases 0 and 1 rest
low and phases 2 and 3 rest high. Counting the rising edges of ``scan_clk``
from the first one after ``test_mode`` rises, phase p rises at edges
``4m + p + 1`` for shift cycles m = 0, 1, 2 and so on. The first phase 0 edge
is therefore the first ``scan_clk`` edge, and each shift cycle is four
``scan_clk`` cycles (5 ns) long.

.. list-table::
   :header-rows: 1

   * - ``scan_clk`` edge after ``test_mode`` rises
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Phase that rises
     - 0
     - 1
     - 2
     - 3
     - 0

Each chain's ``scan_in`` is launched, and its ``scan_out`` sampled, on the
chain's own phase, with the 2 ns external delay given in the design
specification's port windows. The tester changes ``scan_in`` of a chain on
phase p within 2 ns after that phase's edge in shift cycle n, and samples its
``scan_out`` in the last 2 ns before the same phase's edge in cycle n + 1.

The clock muxes switch while ``test_mode`` changes. When ``test_mode`` rises
with ``clk`` stopped low, the slices on phases 2 and 3 see one rising edge at
their clock pin, because their phase rests high. With ``clk`` stopped high no
domain sees a rising edge, so we stop it high, as the shift simulation does.
The first scan load overwrites whatever such an edge captures.

Scan enable
-----------

``scan_en`` is sampled at the phase 0 edge of a shift cycle, registered again
on phases 1 to 3 of the same cycle, and takes effect in every phase group in
the next shift cycle. The tester therefore changes it one shift cycle ahead,
within 2 ns after a phase 0 edge. The four enable registers have no reset, so
in cycle 0 of the first session after power-up each group may shift or
capture, and no pattern may depend on that cycle.

Procedure
---------

A test session runs like this:

#. Stop ``clk`` high and ``apb_clk`` and ``scan_clk`` low.
#. Set ``scan_en`` to 1 and raise ``test_mode``.
#. Start ``scan_clk``. Shift cycle 0 (edges 1 to 4) loads the enable
   registers, and every group shifts from cycle 1 on.
#. Load the first pattern in as many shift cycles as the longest ``length``
   of the description (about 619 with the planned lengths). A chain of length n takes
   its bits in the last n cycles of the load, and the bits before those
   leave at its ``scan_out``.
#. For a capture after load cycle m, change ``scan_en`` to 0 within 2 ns
   after the phase 0 edge of cycle m - 1. The phase 0 edge of cycle m
   samples it, cycle m still shifts, and cycle m + 1 is the capture cycle of
   all groups. Each phase pulses once in it, phase p at ``scan_clk`` edge
   ``4(m + 1) + p + 1``, in the order 0, 1, 2, 3.
#. Change ``scan_en`` back to 1 within 2 ns after the phase 0 edge of cycle m,
   so that the capture cycle samples it and cycle m + 2 shifts again. After
   the capture pulse of its phase, each chain shows the bit of its last flop
   at ``scan_out``, and the following shift cycles unload the rest while the
   next pattern loads.
#. To leave test, stop ``scan_clk`` low, lower ``test_mode``, start ``clk``
   and ``apb_clk`` and reset both domains. The resets clear whatever the
   clock muxes pass while ``test_mode`` falls.

Because the phases pulse in order, a group captures the new state of the
groups on earlier phases of the capture cycle and the loaded state of those
on later phases. For example, slice 1 (phase 1) captures the archive word
that slice 0 (phase 0) has just captured, and the top (phase 0) captures the
contrast beats of slices 3 and 7 (phase 3) as they were loaded. Pattern
generation must model the four pulses in this order, as the timing modes do.

The SRAMs are disabled (``ce_in`` and ``we_in`` low) in each shift cycle, so
shifting never writes a line buffer. Their contents are unknown to the
patterns.

Power
=====

The supplies are ``VDD`` and ``VSS``. The top's grid runs on M9 and M8 from
the bumps and reaches each slice's M6 supply pins through M7. The static IR
drop is shared between the top and the slices as the design specification
states, and the chip's own grid down to the bumps is outside that budget.
