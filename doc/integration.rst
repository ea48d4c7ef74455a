=================
Integration notes
=================

Singaraja-ZFE is delivered as one hardened top, ``zfe_top``, that contains
eight instances of the hardened slice ``zfe_slice`` in a row. These notes
cover what chip integration needs beyond the design and interface
specifications, which define the behaviour, the budgets and the register map.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Notes
   * - GDS
     - ``zfe_top``
     - includes the slice instances and their SRAMs
   * - LEF abstract
     - ``zfe_slice``
     - pins, obstructions and supply pins (``make slice-views``)
   * - Liberty timing model
     - ``zfe_slice``
     - one file per corner, SS, TT and FF, each written in a session of its
       own from the routed slice and its SPEF, with an SDC that has no
       driving cell on the clock port (``make slice-views``)
   * - Verilog netlist
     - both levels
     - final, with scan chains and clock tree (``final.v``)
   * - SPEF
     - both levels
     - one extraction, which serves every corner (``final.spef``)
   * - SDC
     - both levels
     - the flow's constraints with propagated clocks (``final.sdc``); the
       sign-off modes ``func``, ``shift`` and ``capture`` come from
       ``constraints/`` with ``ZFE_MODE`` set
   * - Chain-and-phase description
     - ``zfe_top``
     - each chain's ports, phase, length and order, and the share of flops
       per phase edge

The SRAM has only a typical view, so every timing figure that involves an
SRAM pin is an estimate. The top's Liberty model times the top's own paths and
leaves out the paths inside the slices, so flat timing across both netlists
is the binding figure.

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

``clk`` (1.1 GHz) and ``apb_clk`` (100 MHz) are asynchronous to each other and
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

Scan is full with four chains per slice and ``TOP_CHAINS`` chains in the top.
In test the slices and the top run on four 200 MHz phases that the design
derives from ``scan_clk``. Slice k runs on phase
``(k + 8 - NUM_SLICES) mod 4``, and the top's flops run on phase 0. Each
chain's ``scan_in`` is launched, and its ``scan_out`` sampled, on the chain's
phase, as listed in the chain-and-phase description. The scan flops have only
an inverted output, so data is inverted at every flop of a chain, and a chain
of odd length delivers its input inverted at ``scan_out``.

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

Slices on phases 2 and 3 see one rising edge at their clock pin when
``test_mode`` rises with ``clk`` stopped low, because their phase rests high.
The first scan load overwrites whatever that edge captures.

Scan enable
-----------

``scan_en`` is sampled at the phase 0 edge of a shift cycle and takes effect
in every phase group in the next shift cycle, so the tester changes it one
shift cycle ahead. Its 2 ns external delay is taken from that phase 0 edge.

A test session runs like this:

#. Stop all clocks, with ``scan_clk`` low, and raise ``test_mode``.
#. Set ``scan_en`` to 1 before the first ``scan_clk`` edge.
#. Start ``scan_clk``. Shift cycle 0 samples ``scan_en``, and every group
   shifts from cycle 1 on. Shift each chain for its length. The scan enable
   registers have no reset, so in cycle 0 of the first session after power-up
   each group may shift or capture; no pattern may depend on that cycle.
#. For a capture, set ``scan_en`` to 0 so that the phase 0 edge of cycle m
   samples it. Cycle m + 1 is then the capture cycle of all groups, in
   which each phase pulses once in the order 0, 1, 2, 3.
#. Set ``scan_en`` back to 1 for the phase 0 edge of cycle m + 1, so that
   cycle m + 2 shifts again and unloads the result while the next pattern
   loads.
#. To leave test, stop ``scan_clk``, lower ``test_mode``, start ``clk`` and
   ``apb_clk`` and reset both domains.

The SRAMs are disabled (``ce_in`` and ``we_in`` low) in each shift cycle, so
shifting never writes a line buffer. Their contents are unknown to the
patterns.

Power
=====

The supplies are ``VDD`` and ``VSS``. The top's grid runs on M9 and M8 from
the bumps and reaches each slice's M6 supply pins through M7. The static IR
drop is shared between the top and the slices as the design specification
states, and the chip's own grid down to the bumps is outside that budget.
