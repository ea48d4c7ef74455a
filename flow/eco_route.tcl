# Detailed routing of an ECO, sourced by the patch and the hold stage
# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch, once new cells
# beside it have taken its access points (seen on u_collector.g_slice[3].word[89]$_DFF_P_/SE in a
# release run of the patch). That net loses its wires too and the router runs again, at most three
# times. The error names the pin only in the router's messages, which are kept as they are printed.
proc eco_detailed_route {drc_report} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 8} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set pin_name [eco_access_pin $messages]
    set net [eco_pin_net $pin_name]
    puts "ECO route, attempt $attempt: $pin_name has no access point; net [$net getName] is routed again"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
}

# The pin of the last DRT-1231 in the router's messages
proc eco_access_pin {messages} {
  set pin_name ""
  foreach line [split $messages "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
  }
  if {$pin_name eq ""} {
    error "DRT-1231 without a pin in the router's messages"
  }
  return $pin_name
}

# The net on a pin as the router names it (instance/pin, brackets escaped as in the database)
proc eco_pin_net {pin_name} {
  set split [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $pin_name"
  }
  return [$iterm getNet]
}
