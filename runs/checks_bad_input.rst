Flow and floorplan checks on deliberately wrong inputs
========================================================

Both checks that CI runs were run once on inputs made wrong on purpose, to see them fail. The
wrong inputs were scratch copies and are not kept.

Floorplan and scan check
------------------------

``flow/check_floorplan.tcl`` on a copy of the placed slice in which the plane 0 south SRAM was
turned from MY to R0 in place, ``fuse_valid`` was moved to the south edge, and the SI pin of the
sixth flop of chain 2 was disconnected. It exited with status 1::

    CHECK-PASS utilization 54.08 %
    CHECK-PASS core 114.912 x 172.800 um, aspect 1.504
    CHECK-FAIL 2164 cells within the macro halos
    CHECK-FAIL port fuse_valid is on the south side, not north
    CHECK-FAIL macro g_plane\[0\].u_line_buffer.u_ram_a.u_ram is R0, not MY
    CHECK-FAIL plane 0 SRAMs do not stand in one column of two
    CHECK-FAIL plane 0 column is not at the west edge of the core
    CHECK-PASS chain 0: 773 flops
    CHECK-PASS chain 1: 773 flops
    CHECK-FAIL chain 2 breaks after 5 flops (0 scan inputs follow)
    CHECK-PASS chain 3: 773 flops
    CHECK-FAIL chain lengths 773 773 5 773 are not balanced
    CHECK-FAIL 768 scan flops on no chain
    CHECK-PASS signals up to M6, supplies up to M6
    CHECK-FAIL 18 floorplan or scan check(s) failed on /tmp/bad_slice.odb

Turning the macro in place also moved its box over placed cells, hence the halo and column
failures. On the unmodified database every line passes.

Flow check
----------

``flow/check_flow.tcl`` on the stitched slice with a copy of ``constraints/zfe_slice.sdc`` that
names a pin and a port that do not exist and leaves out the output delays of ``scan_out``. It
exited with status 1::

    CHECK-FAIL constraint matches nothing: [WARNING STA-0363] pin 'u_nothing/QN' not found.
    CHECK-FAIL constraint matches nothing: [WARNING STA-0471] no valid objects specified for -from.
    CHECK-FAIL constraint matches nothing: [WARNING STA-0366] port 'no_such_port' not found.
    CHECK-FAIL check_setup:
    Warning: There are 4 output ports missing set_output_delay.
    Warning: There are 4 unconstrained endpoints.
    CHECK-FAIL 4 flow check(s) failed on stitched

The same check also failed once on a real fault, before it was run on purpose: the buffers that
timing-driven global placement keeps had no supply connection, because ``global_connect`` did
not run after ``global_placement``::

    CHECK-FAIL supply pin place3334/VDD is unconnected
    CHECK-FAIL supply pin place3334/VSS is unconnected
    CHECK-FAIL 2852 flow check(s) failed on stitched

``global_place.tcl`` and ``detail_place.tcl`` now end with ``global_connect``, and the check passes.

An illegal macro was injected too: the plane 1 south SRAM of the stitched slice moved to
(40.001, 60.003) um, over its northern neighbour. Exit status 1::

    CHECK-FAIL macro g_plane\[1\].u_line_buffer.u_ram_b.u_ram overlaps g_plane\[1\].u_line_buffer.u_ram_a.u_ram
    CHECK-FAIL 1 flow check(s) failed on bad_macro

The kit's manufacturing grid is one database unit, so the off-grid test cannot fail on ASAP7, and
the branch for a macro outside the core was not injected.

SLVT share
----------

``scripts/targets/vt_share.tcl`` counts the placed standard cells of one level whose master ends in
``_SL`` and fails above the specification's 35%. On the placed slice of run slice_place_6 it
passes at 8.4% (1,130 of 13,512 cells) and on the top of run top_place_14 at 7.7% (1,512 of
19,671). Given a limit of 5% on the same slice it fails, and given a database that does not exist
it fails too::

    vt share zfe_slice: FAIL, 1130 of 13512 cells SLVT (8.4%, limit 5.0%)
    vt share zfe_slice: FAIL (no database build/nothing.odb)

Slice shift simulation against the slice's scan ports
-----------------------------------------------------

With five chains in the slice, the slice's shift testbench still had four chains written into it,
and Icarus padded the port, so the fifth chain was neither flushed nor compared while the run read
PASS. The testbench now takes the chain count from ``scripts/scan/shift_sim.py``, which fails when
the chains it traces do not match the slice's ``scan_in`` bits. Given a copy of the slice netlist
with the port cut to four bits (run slice_route_8), it exits with a failure::

    scan shift simulation: FAIL (5 chains traced, but the slice has 4 scan_in bits)

On the real netlist it flushes and compares all five chains (3,417 strobes, lengths 618 to 619)
and 12,372 unloaded bits after capture.

Wide-wire spacing check of the ECO
----------------------------------

``scripts/eco/wide_check.py`` (2026-12-29), with release 1.2's rebuilt top as ``--start``:

- on release run 8's final top DEF, whose sign-off failed ``lvs``, ``routing`` and ``drc`` beside
  the wide-wire rule's nets, it exited with status 1: 72 shapes closer to a wide segment than the
  spacing needed, on 24 nets (every signal net of sign-off's violations), and 22 nets with tapers
  drawn wide;
- on release 1.2's rebuilt top DEF itself, whose sign-off passed, it exited with status 0;
- on a DEF path that does not exist, it exited with status 2.

Path excerpt script
-------------------

``scripts/timing/path_excerpts.py`` (2026-12-31) on scratch copies of the top's timing reports of
release run 12, after it learned to take a lone time step on a path from an input port, with no
input external delay row, as that delay:

- on the reports as sign-off wrote them it exited with status 0; the worst hold path of capture at
  SS (``scan_en`` into ``u_phase.enable_ph0``) has neither the input external delay row nor the
  port's row, which release run 11's reports also lacked;
- with the row of ``_17834_/Y`` deleted from the worst setup path of func at SS (a path between
  registers) it exited with status 1: ``the time steps from 0.8632 to 0.9315 ns with a delay of
  0.0314 ns, so a row is missing``;
- with the row of ``input3445/Y`` deleted from that capture hold path, a second step after the
  inferred delay, it exited with status 1: ``the time steps from 0.8978 to 0.9899 ns with a delay
  of 0.0698 ns, so a row is missing``.
