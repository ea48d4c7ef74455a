Top tree 2: from the trunks to even local trees
===============================================

Run top_route_2 showed the trunks working (setup -24.2 ps at SS, against -322.2 ps before) but
left the top's own registers spread over 314 ps of clock skew in sign-off, against about 665 ps
at the slices' registers. Hold missed by 152 ps
between the north band's beat registers and the collector's word registers. Each change below
was judged on a placed top of the same netlist (the first steps on that of top_route_2, the later
ones on the placement with the new power grid), from the tree through the balance
(``flow/top_cts.tcl``, ``top_local.tcl``, ``top_balance.tcl``), by the distribution of clock
arrivals at the core registers and by the path of the latest register.

Attempts
--------

======  =========================================================  ===========================  =======
step    change                                                     p25 / p50 / p90 / max (ps)   delay
                                                                                                buffers
======  =========================================================  ===========================  =======
A       clock gates on their tap's input, ``ICGx1``, clusters 10   589 / 616 / 747 / 889        318
B       A with gates swapped to ``ICGx4``                          588 / 653 / 727 / 866        not kept
C       gates on the taps, ``ICGx4``, clusters of 20 within 40 um  614 / 653 / 788 / 898        221
C2      C with the north band's gates on their riser               597 / 636 / 778 / 918        not kept
D       C with a gate copy for every run of 32 registers           576 / 611 / 818 / 904        195
E       D with risers in the channels, buffered every half pitch   559 / 594 / 834 / 919        191
F       C with channel risers and a buffer of its own per gate     636 / 649 / 730 / 900        261
G       F with gates copied per region, fed at the region's tap    652 / 661 / 700 / 833 (1)    281
H       G with taps brought to their median before the leaves     649 / 667 / 721 / 756 (2)    336
======  =========================================================  ===========================  =======

(1) The last register is a scan enable register, clocked late on purpose; the core registers
end at 732 ps. (2) Over the 3,674 core registers without the APB file and the crossings' APB
side: 625 ps at 0.1%, 734 ps at 99%, 756 ps at the last.

Cause
-----

Three things made the late tail. First, the clock gates drove their trees from ``ICGx1``, which
took 261 to 282 ps from the riser to the gated clock. Second, a gate whose registers lay in two
regions (the reduce chain's gate, with registers in the north band and in the east region) made
the tree builder clone it, and also clone the tap that fed it, for the sinks it set apart; the
clone stood in the east region, fed from the north band 330 um away, and came 184 ps late. The
builder does the same with a tap net that holds both gates and registers. Third, the balance
delayed single leaves, and registers on a leaf that also fed another buffer were left out, so
some broadcast copy registers stayed 170 ps ahead of their neighbours on the same tap.

The riser over each slice also carried one unbuffered wire of 190 um, which left 0.36 ns of slew
at the north taps in top_route_2, so the risers now climb the channels with a buffer every half
pitch, although that made the north taps no earlier (E).

Fix
---

Steps B, E, F, G and H stay: strong gates, buffered risers, a gate copy in each further region
with a buffer of its own at the region's tap, tap nets with registers alone (so the builder makes
no clone), and the balance by taps first. Gate copies by register count (D) and gates ahead
of the taps (A, C2) were dropped. ``scan_clk`` now meets the phase counter through a
buffer. The result is run top_route_3.
