# Rectangles of a saved database for the layout pictures (image.py draws them)

set database $::env(IMAGE_ODB)
if {[file pathtype $database] ne "absolute" && [info exists ::env(RESULTS_DIR)]} {
  set database [file join $::env(RESULTS_DIR) $database]
}
if {![file isfile $database] || [file size $database] == 0} {
  puts "image: error: $database is missing or empty"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "image: error: $database holds no block"
  exit 1
}
set out [open $::env(IMAGE_SHAPES) w]

proc emit {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit $out die [$block getDieArea]

# Drivers of clock nets, which after the tree are its buffers and the clock gates
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] 1
    }
  }
}

# Instances. Fillers are left out, since they would paint every free site grey.
set counts {sram 0 cell 0 clock 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[$master isFiller]} {
    continue
  } elseif {[dict exists $clock_drivers [$inst getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  emit $out $kind [$inst getBBox]
  dict incr counts $kind
}

foreach obstruction [$block getObstructions] {
  emit $out channel [$obstruction getBBox]
}

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        emit $out strap_$layer $box
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    emit $out pin [$bpin getBBox]
  }
}

# Routed segments by layer, clock nets apart. Vias are left out.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set segments 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set prefix [expr {$type eq "CLOCK" ? "clock_" : "wire_"}]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $out "$prefix[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr segments
    }
  }
}
close $out

if {[dict get $counts cell] == 0} {
  puts "image: error: $database holds no standard cells"
  exit 1
}
puts "image: [dict get $counts cell] cells, [dict get $counts clock] clock drivers,\
  [dict get $counts sram] SRAMs and $segments routed segments in $::env(IMAGE_SHAPES)"
