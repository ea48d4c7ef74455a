# Line control of the slice in the active part of a measured line
# Vectorless propagation finds no activity through the framing registers' feedback, which would
# leave every enable downstream at 0, so their state in that window is given here instead. Every
# flop drives QN only, so a register that holds 1 has a QN duty of 0.

proc slice_register_pins {pattern} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction==output"]
  if {[llength $pins] == 0} {
    error "no register matches $pattern"
  }
  return $pins
}

proc slice_static {pattern value} {
  set_power_activity -pins [slice_register_pins $pattern] -density 0.0 -duty [expr {1.0 - $value}]
}

# Framed, enabled and past the two fill lines (fill_count = 2), with no line error
slice_static {u_frame.synced$*} 1
slice_static {u_frame.line_active$*} 1
slice_static {u_frame.fill_count[1]$*} 1
slice_static {u_frame.fill_count[0]$*} 0
slice_static {u_frame.line_full$*} 0
slice_static {u_frame.line_error$*} 0
slice_static {u_frame.blank_count[*]$*} 0
slice_static {u_frame.end_delay[*]$*} 0
slice_static {u_accumulate.beat_index[*]$*} 0

# The column counter steps once a cycle, so bit k changes every 2^k cycles
for {set bit 0} {$bit < 11} {incr bit} {
  set_power_activity -pins [slice_register_pins "u_frame.column\[$bit\]\$*"] \
    -density [expr {pow(2.0, -$bit) / $clock_period}] -duty 0.5
}
