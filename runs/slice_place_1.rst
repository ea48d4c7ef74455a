Slice placement 1: the scan enable strung into a chain
=======================================================

First placement of ``zfe_slice`` (2,838 flops) with the stock sequence: timing-driven global
placement, then ``repair_design`` and ``repair_timing`` at the placed stage, with
``constraints/zfe_slice.sdc`` read with its mode unset. That mode times ``scan_en`` against the
909 ps clock with a 480 ps input delay, and ``rst`` with 580 ps.

Global placement already reported a worst slack of -1.4 ns::

    [INFO GPL-0106] Timing-driven: worst slack -1.4265682e-09
    [INFO GPL-0107] Timing-driven: repair_design delta area: 36.465 um^2 (+1.38%)

The worst path ran from ``scan_en`` through 35 buffers in series (``load_slew*``, ``wire*``, each
driving about 15 SE pins and the next buffer) to ``capture_b[126]/SE``, arriving at 2,276 ps
against 844 ps required. ``repair_design`` buffers a net of 2,900 sinks along its Steiner tree, so
the enable never got a tree.

After ``repair_timing`` the chain was shortened, and the worst paths were then the synchronous
reset: ``rst`` (580 ps input delay) through a port buffer, one fanout buffer and three gates to
``u_frame.pack_load[*]``, -48.8 ps.

Fix
---

Two changes followed. Detailed placement now runs before ``repair_timing`` and again after it
(run 2). The placer's trial buffering of ``scan_en`` and ``rst`` is removed at the start of the
detailed placement stage, and each gets a buffer tree built from the sink locations, groups of at
most 20 sinks by recursive bisection (run 3).

========================  =============  ==========
figure                    before         after (run 2)
========================  =============  ==========
setup WNS (ps)            -48.8          +2.6
setup TNS (ps)            -1,677         0
worst path                rst to D       accumulator
========================  =============  ==========

Hold was not repaired (ideal clocks, no tree yet). Routing, overflow and DRC were not run.
