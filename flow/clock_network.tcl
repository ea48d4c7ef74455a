# The clock network of the top, held against timing repair
# Setup repair treats the trunk and the tree buffers as part of the launch paths and swapped 18 of
# them to SLVT on run top_route_3, which moved whole branches by up to 90 ps after the balance. Every
# cell that drives a clock (trunk, delay and tree buffers, dummy loads, clock muxes, phase drivers,
# clock gates) is set dont_touch before repair; repair may still buffer the data nets around them.
# The hold is lifted again before global_connect, which skips held cells (ODB-0383), and so before
# each stage saves its database.
proc protect_clock_network {{hold 1}} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(clock_|clkbuf|clkload)} $name] || [regexp {u_clock[^.]*\.u_(mux|select_inv)$} $name]
        || [regexp {^u_phase\.u_phase\d$} $name]
        || [string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $hold
      incr count
    }
  }
  puts "Clock network: $count cells [expr {$hold ? {held from} : {released for}}] repair"
  if {$count == 0} {
    puts "FLOW-ERROR no clock network cells found"
    exit 1
  }
}

# repair_design can't buffer a net with a held load (RSZ-3006 on a scan enable net with clock gate
# loads); it leaves clock nets alone, so the network is released for it and held again after.
proc release_clock_network {} {
  protect_clock_network 0
}
