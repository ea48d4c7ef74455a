# Sinks far from the clock buffer that drives them
# The tree builder leaves a stray sink now and then, or a whole cluster, well away from its buffer.
# Each register or clock gate farther than a reach (Manhattan, um) from the tree buffer that drives
# its clock pin goes behind a buffer of its own, one for each group of such sinks within the reach
# of its first, placed at the group's centre. Needs the tree built and a placed database; the
# caller legalizes afterwards. Returns the count of buffers put in.
proc split_far_sinks {driver_pattern reach buffer_cell name_prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $driver_pattern [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [leaf_split_xy $output] driver_x driver_y
    set far {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [leaf_split_xy $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        lassign $entry iterm x y
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          fail "no single pin $name"
        }
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name ${name_prefix}_$count
      insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -buffer_cell $buffer_cell -location [list [expr {$sum_x / [llength $pins]}] \
        [expr {$sum_y / [llength $pins]}]] -buffer_name $name -net_name ${name}_net
      puts [format "Far sinks: %s drove %d from %.0f um away, now behind %s" [$inst getName] \
        [llength $pins] [expr {abs($first_x - $driver_x) + abs($first_y - $driver_y)}] $name]
      incr count
    }
  }
  return $count
}

proc leaf_split_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}
