# Usage and capacity of every global routing cell as the router saved them, and the route guides, for congestion.py

set database $::env(CONGESTION_ODB)
if {![file isfile $database] || [file size $database] == 0} {
  puts "congestion: error: $database is missing or empty"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "congestion: error: $database holds no block"
  exit 1
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion: error: $database has no global routing grid, so it was saved before global routing"
  exit 1
}
set out [open $::env(CONGESTION_DATA) w]

proc emit {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit $out die [$block getDieArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    emit $out sram [$inst getBBox]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  emit $out "blockage [[$box getTechLayer] getName]" $box
}

# Cell edges. The last cell runs to the die edge.
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $out "columns $columns"
puts $out "rows $rows"

foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    puts "congestion: error: the technology has no layer $name"
    exit 1
  }
  set direction [$layer getDirection]
  puts $out "layer $name $direction"

  # One line for each row of cells: capacity and usage in turn, left to right
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set values {}
    for {set column 0} {$column < [llength $columns]} {incr column} {
      lappend values [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]
    }
    puts $out "cells $name $row $values"
  }
}

# Route guides. A cell that reads full and has no guide on the layer is blocked, not congested.
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name in {M2 M3 M4 M5 M6 M7}} {
      emit $out "guide $name" [$guide getBox]
      incr guides
    }
  }
}
close $out

if {$guides == 0} {
  puts "congestion: error: $database has no route guides on M2 to M7, so it holds no global route"
  exit 1
}
puts "congestion: [llength $columns] x [llength $rows] cells on 6 layers and $guides guides in $::env(CONGESTION_DATA)"
