Slice route 7: five scan chains
===============================

The top's six chains held 718 or 719 flops against 773 and 774 in the slice chains, 7.1 % under
(limit 5 %), and no whole number of top chains fits four slice chains. The chain-and-phase
description of runs slice_route_6 and top_route_1 gave::

    chain_balance   the top's six chains hold 718 or 719 flops, 7.1% under the slice chains

The slice now has five chains (about 619 flops each) and the top seven (about 616), so the scan
ports grow from 4 to 5 bits at the slice and from 38 to 47 at the top. Nothing else in the slice
changed. The slice went through ``make slice-final`` from synthesis and a full
``signoff run signoff/zfe_slice.toml`` (build/signoff/zfe_slice): SIGNOFF PASS, 29 checks.

=================================  ===============  ===============
figure                             route 6          route 7
=================================  ===============  ===============
scan chains                        4                5
placed cells                       15,500           15,568
utilization (own script)           53.78 %          53.81 %
die area                           21,144 um2       21,144 um2
setup func SS / TT / FF            +26.3 / +127.9 / +181.4 ps   +23.9 / +127.1 / +181.5 ps
setup shift and capture SS         +244.9 ps        +242.2 ps
hold SS / TT / FF (every mode)     +12.2 / +10.8 / +4.9 ps      +6.3 / +8.7 / +4.9 ps
clock skew, port skew              not in record    67.1, 42.3 ps
clock slew at TT                   35.2 ps          35.2 ps
IR drop (sign-off, workload)       0.39 %           0.34 %
SLVT share (own script)            7.9 %            8.0 %
hold buffers (own script)          4.29 %           4.46 %
register latency SS / FF           310.2 / 154.0    305.0 / 152.2 ps
=================================  ===============  ===============

The die area stays under the locked 21,250 um2 of the slice's goal. Not run on this slice: the
own IR script, which was being corrected at the time (see the power records).
