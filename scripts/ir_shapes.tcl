# Die and SRAM outlines in um for the IR map, the instance count, and the instances that draw no current
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set out [open $::env(IR_SHAPES) w]

proc emit {channel kind name box} {
  puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

emit $out die [$block getName] [$block getDieArea]
puts $out "instances [llength [$block getInsts]]"

# Taps, end caps, fillers and decaps have no signal pin. The sign-off drop leaves them out, and so does the map.
set signals {}
set counts {sram 0 bare 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    emit $out sram $name [$inst getBBox]
    dict incr counts sram
    continue
  }
  set master_name [$master getName]
  if {![dict exists $signals $master_name]} {
    set found 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set found 1
        break
      }
    }
    dict set signals $master_name $found
  }
  if {![dict get $signals $master_name]} {
    puts $out "bare $name"
    dict incr counts bare
  }
}
close $out
puts "ir_shapes: die, [dict get $counts sram] SRAMs and [dict get $counts bare] bare cells written to $::env(IR_SHAPES)"
