=============
Design review
=============

The plan was reviewed before design work against the requirements and the
plan alone. The review worked concrete cases through it (ordinary operation, limits, errors and mode
changes, and the budgets) and reported only faults they could show with a
failing case. R1 to R16 come from that review. R17 to R20 come from a second
reading of the same plan and were checked against the specification as it
now stands.

All faults below were fixed in the plan before the RTL, so each row names the
test or run that shows the fix. A bench run is named as ``test=NAME``. Rows
marked "not yet run" name a run that does not exist yet. "Passes on the RTL"
means that the bench run passes in the sign-off command's bench check on the
current RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The filter compared the totals with the latest setpoint, but they
       belong to a row imaged two setpoints earlier. With KZ = 1 and KV = 0
       an initial error e gave setpoints e, e, 0, -e, -e, 0 and never
       settled.
     - serious
     - Keep the last three setpoints with surface tags, measure against
       the one issued after line n-2, and issue the forward prediction
       ``z + 2v``.
     - ``test=filter`` (a height step of 0.4 plane steps with KZ = 0.5 and
       KV = 0, whose setpoint error must stay at or above 0 and shrink to at
       most 0.65 of itself, plus one z unit, on each of six lines; a constant
       tilt is tracked without lasting lag)
     - passes on the RTL
   * - R2
     - After a switch from surface A to B the windows were still imaged at
       A's height. With 100 um between surfaces, KZ = 0.5 and KV = 0.1, B's
       z jumped by 50 um and its v by 10 um per line.
     - serious
     - Tag each setpoint with its surface, issue B's prediction, and update
       only once all three window rows were imaged under B.
     - ``test=surface`` (a switch in mid-run)
     - passes on the RTL
   * - R3
     - A line with every focus value under the threshold has a zero
       denominator, so d = 0 and r = -v. After 16 dark lines at v = 40 the
       stage trailed by two plane steps and every later line clamped.
     - serious
     - Predict only on a zero denominator or on contrast under
       MIN_CONTRAST, and set a status bit.
     - ``test=surface`` (dark lines on a tilted surface)
     - passes on the RTL
   * - R4
     - The scan-enable retiming flops have no functional clock, no reset and
       no chain. One that powered up at 1 held its slices in shift with the
       SRAMs off and the clock gates open.
     - serious
     - AND each group's enable with ``test_mode`` after its last register.
     - four-state reset simulation, gate-level run from an all-ones start
     - four-state run passes on the RTL; sign-off's gate-level runs from three
       random starts and all ones pass on both netlists of both levels
       (slice_route_6, top_route_1)
   * - R5
     - With a second phase 0 register for group 0, groups 1 to 3 captured in
       cycle m+1 and group 0 in cycle m+2.
     - serious
     - Group 0 uses the first phase 0 register, and groups 1 to 3 retime its
       output.
     - scan shift simulation (capture cycle of every phase)
     - passes on the routed slice (slice_route_6) and the routed top with its
       four phases (top_route_1)
   * - R6
     - Slice 0's beats cross about 950 um and needed a pipeline stage that
       slice 7's did not, so slice 0 was a cycle late on every line and the
       same-cycle check failed. A gap in one slice's ``pix_valid`` did the
       same.
     - serious
     - Equal pipeline depth for all slices on beats, configuration and
       reset, and a collector that holds beats until all slices have
       delivered, with a bounded wait, a status bit and no update on a miss.
     - ``test=lines`` (a gap in one slice's valid, a slice a line behind)
     - passes on the RTL
   * - R7
     - A gated archive valid register that loaded 1 from a single-cycle
       ``arc_in_valid`` never loaded 0 again.
     - minor
     - Valid registers reset and never gated, only the data gated.
     - ``test=archive`` (a single word, a word after idle, latency
       ``NUM_SLICES + 2``)
     - passes on the RTL
   * - R8
     - A 33-bit total read as two words could tear. A refresh between reads
       of 0x0_FFFF_FFF0 and 0x1_0000_0010 returned 0x1_FFFF_FFF0.
     - minor
     - Reading the low word freezes the high word. With eight slices a plane
       total stays below 2^32, so the tear cannot occur at this size. The
       freeze is kept so that the pair is correct by construction.
     - ``test=apb`` (reads that straddle a refresh)
     - passes on the RTL
   * - R9
     - A z or v load that landed between a run's read and write-back of the
       state was overwritten.
     - minor
     - Apply a load after the write-back of a run in progress, with the load
       winning, and state the outcome in the interface.
     - ``test=enable`` (a load in each cycle around a filter run)
     - passes on the RTL
   * - R10
     - Sized at SS, the SRAM clock offset shrinks to about 25 ps at FF and
       covers the 63 ps SRAM hold only through the flop's clock-to-Q, with
       about 10 ps to spare.
     - minor
     - Size the offset at FF, state it at both corners, leave the SRAM pins
       out of the skew figure and report the offset apart.
     - hold at FF on the SRAM pins in sign-off, hold-buffer script
     - sign-off hold passes at FF (+4.9 ps) with the SRAMs 26 to 52 ps ahead
       at FF and 43 to 82 ps at SS; hold buffers 4.29% (slice_route_6)
   * - R11
     - A peak at -0.6 plane steps was clamped to -1 although the formula
       gives -0.6 exactly.
     - minor
     - Clamp only for a non-negative denominator or ``|d| > 1``, with one
       integer bit in the divider.
     - ``test=peak`` (-0.6 and +0.8 steps, model and bench)
     - passes on the RTL
   * - R12
     - The phase counter had no known start, so the first phase 0 edge was
       undefined by up to 3.75 ns and stayed X in four-state simulation.
     - minor
     - Clear the counter while ``test_mode`` is low.
     - ``test=scan`` (phase 0 edges from test-mode entry), four-state reset
       simulation, scan shift simulation
     - ``test=scan`` and the four-state run pass on the RTL
   * - R13
     - With six slices, slice k on phase k mod 4 and the top on phase 0 put
       40% of the flops on phase 0.
     - minor
     - Slice k on phase ``(k + 8 - NUM_SLICES) mod 4``.
     - phase shares of the chain-and-phase description
     - with eight slices the offset is 0; phase 0 carries 35.9% of the
       flops because of the top's 4,222 chain flops (scan stitch of release
       run 13), which the specification gives by unit, each holding the
       state its function needs; phase 0's shift IR drop at 1.25 x peak is
       0.744% / 0.766% (VDD / VSS) at the top (limit 2%) on run release_12
       and 0.087% / 0.089% in a slice (limit 1%); open, in the pending list
       as ``phase_share``
   * - R14
     - Sized on synthesis area, the slice came out at 55% after placement,
       because taps, hold, tree and port buffers add about 210 um2.
     - minor
     - Size the core on placed area.
     - utilization script on the routed slice
     - 55.16% routed in slice_route_5, so the core is now sized on the routed
       growth: 53.78% in slice_route_6
   * - R15
     - The sign-off IR limits are the shares divided by 1.25, which holds
       only if the workload window is the peak. A workload at 93% of peak
       passed a slice at 0.78% that reaches 1.05% at 1.25 times the peak.
     - minor
     - Set the power window to the active lines and make our own 1.25 x
       peak script the binding check.
     - IR script in ``func`` and ``shift``
     - passes after the script was corrected (the solve runs in a session
       of its own, the drop counts against 0.63 V, the top is fed at its
       bumps) and the grids were made denser: slice func 0.529% / 0.573%,
       shift 0.087% / 0.089% (slice_route_10); top func 1.399% / 1.441%,
       shift 0.742% / 0.800% (VDD / VSS) (release_5, the flow of top_route_18); sign-off
       ``ir`` passes at both levels (slice 0.28%, top 1.07%)
   * - R16
     - The port windows left out the setup uncertainty, giving 499 ps and
       544 ps instead of 471.7 ps and 516.7 ps.
     - minor
     - Derive the slice port delays from the corrected windows less the
       top's measured buffer and band delay.
     - timing at both levels, flat timing script
     - closed: the top's side of each slice port was measured on the
       routed top (``scripts/timing/port_budgets.tcl``) and the slice's
       budgets derived again from it (specification, Timing budgets); the
       slice was signed off on them (slice_route_10), and flat timing
       through both netlists passes setup and hold in every mode at SS and
       FF on release_5 (setup +2.5 ps at func SS, hold +2.6 ps at FF), so
       both sides of every slice port fit the cycle as timed
   * - R17
     - Far from focus on the convex tail (C0 = 900, C1 = 500, C2 = 400) the
       denominator is +300 and d = +0.83. Clamping by the sign of d drives
       the stage toward plane 2, the plane with the least contrast, and
       C0 = C2 > C1 gave no direction at all.
     - serious
     - For a positive denominator, d = -1 when C0 > C2, +1 when C2 > C0,
       and no peak (predict only) when they are equal.
     - ``test=peak`` (all three cases)
     - passes on the RTL
   * - R18
     - After reset the history held setpoint 0 for surface 0. The first
       measured line after enable was measured against a setpoint never
       issued, so with z = 1,000,000 loaded and KZ = 0.25 the estimate fell
       to about 750,000. After disable and enable the history was stale.
     - serious
     - Empty the history at reset and while disabled, issue a predicted
       setpoint for each window including fill lines, and update only with
       three valid entries of the active surface.
     - ``test=enable`` (load, enable, disable and enable again),
       ``test=workload``
     - passes on the RTL
   * - R19
     - A position loaded before enable was applied only after the first
       filter write-back, so the first setpoint came from z = 0. If the
       crossing acknowledged loads only when applied, the enable write
       queued behind the load and the engine never started.
     - serious
     - Acknowledge a load when the core captures it, and apply it at once
       when no run is in progress.
     - ``test=enable`` (load, then enable, from reset)
     - passes on the RTL
   * - R20
     - A reset that ended at column 1,000 stored the rest of that line as
       columns 0 to 1,047 and counted it as the first fill line, so the
       first measured line was wrong in every slice and still marked valid.
     - serious
     - After reset, discard pixels until a ``pix_last`` and only then count
       two fill lines, applying enable only at a line start known that way.
     - ``test=workload`` (reset released in mid-line), ``test=lines``
       (release at columns 1, 700 and 1,500)
     - passes on the RTL
