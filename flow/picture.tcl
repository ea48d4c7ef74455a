# Picture of a level: instance boxes by kind, supply straps and pins, drawn by klayout
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set boxes $build_dir/$stage.boxes
set out [open $boxes w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [$master isFiller]} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] >= 5} {
        puts $out [box_line [[$box getTechLayer] getName] $box]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $out [box_line pin $box]
      }
    }
  }
}
close $out

set ::env(BOXES) $boxes
set ::env(PNG) $::env(PICTURE)
exec klayout -zz -r $flow_dir/picture.py >@ stdout 2>@ stderr
