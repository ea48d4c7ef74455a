# Detailed routing of an ECO, sourced by the patch and the hold stage
# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch (seen on
# u_collector.g_slice[3].word[89]$_DFF_P_/SE in the third iteration, 30 minutes in, on both
# rebuilds of release run 6). A second detailed_route in the same session, after that net lost its
# wires, read 8,446 violations in its first pass against 712 in the first route, so the failed
# route leaves the wiring changed and the stage does not retry: it names the pin and its net and
# fails.
proc eco_detailed_route {drc_report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 8} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {[string match *DRT-1231* $message]} {
    set pin_name [eco_access_pin $messages]
    set net [eco_pin_net $pin_name]
    error "ECO route: $pin_name has no access point, on net [$net getName], which the ECO did not change"
  }
  error $message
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
