# Timing-view settings of the slice, read by flow/views.tcl

# Clock slew at the slice's clk pin, in ps: the mean of the eight slices' latest rising slew behind
# the top's slice clock muxes on run top_route_12 (115.9, 74.9 and 53.9 ps). write_timing_model
# would otherwise take an ideal clock edge.
set view_clock_slew {SS 116 TT 75 FF 54}

# Corners whose views carry the earliest clock-to-output arcs: hold binds there, and setup keeps
# over 170 ps at the top (run top_route_12). The slow view keeps the latest arcs, for setup.
set view_early_corners {TT FF}
