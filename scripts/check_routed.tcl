# Utilization, aspect and SLVT share of the routed design

# Same targets, band and tolerance as the placed check (check_floorplan.tcl)
set target_utilization 52.0
set utilization_band 2.0
set target_aspect 1.5
set aspect_tolerance 0.005
set slvt_limit 35.0
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} {
  set slvt_limit $::env(SLVT_LIMIT_PCT)
}

set database $::env(CHECK_ODB)
if {[file pathtype $database] ne "absolute"} {
  set database [file join $::env(RESULTS_DIR) $database]
}
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  puts "check_routed: 1 failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "database: $database"

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc result {name failed detail} {
  global failures
  if {$failed} {
    incr failures
    puts "FAIL $name: $detail"
  } else {
    puts "PASS $name: $detail"
  }
}

# Detailed routing: every signal net with two or more pins carries wires
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result routed [expr {$nets == 0 || [llength $unrouted] > 0}] \
  [format "%d of %d signal nets without detailed routing%s" [llength $unrouted] $nets \
    [expr {[llength $unrouted] ? " (first: [lrange $unrouted 0 2])" : ""}]]

# Cell classes. Fill is every CORE SPACER cell (fillers and decaps); standard cells are the
# rest of the core cells, taps and end caps left out. The VT flavour is the master's suffix.
set macro_area 0.0
set tap_area 0.0
set fill_count 0
set fill_area 0.0
set cell_count 0
set cell_area 0.0
set flavours {SL 0 L 0 R 0 SRAM 0}
set flavour_area {SL 0.0 L 0.0 R 0.0 SRAM 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    incr fill_count
    set fill_area [expr {$fill_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
      dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + $area}]
    } else {
      lappend unknown [$master getName]
    }
  }
}
puts [format "cells: %d standard (%.1f um2), taps and end caps %.1f um2, SRAMs %.1f um2, fill %d (%.1f um2) left out" \
  $cell_count $cell_area $tap_area $macro_area $fill_count $fill_area]

# Utilization: standard cells, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
result utilization [expr {$cell_count == 0 || abs($utilization - $target_utilization) > $utilization_band}] \
  [format "%.2f%% of a %.2f x %.2f um core, target %.0f%% +/- %.0f" \
    $utilization [um [$core dx]] [um [$core dy]] $target_utilization $utilization_band]

# Outline 1.5 times as tall as wide
set aspect [expr {double([$die dy]) / [$die dx]}]
result aspect [expr {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect}] \
  [format "die %.2f x %.2f um, height/width %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# SLVT share by count, judged, and by area, for information
foreach flavour {L R SL SRAM} {
  set count [dict get $flavours $flavour]
  puts [format "  %-4s %7d cells (%5.1f%%), %9.1f um2 (%5.1f%%)" $flavour $count \
    [expr {$cell_count ? 100.0 * $count / $cell_count : 0.0}] [dict get $flavour_area $flavour] \
    [expr {$cell_area > 0 ? 100.0 * [dict get $flavour_area $flavour] / $cell_area : 0.0}]]
}
set slvt [expr {$cell_count ? 100.0 * [dict get $flavours SL] / $cell_count : 0.0}]
set slvt_by_area [expr {$cell_area > 0 ? 100.0 * [dict get $flavour_area SL] / $cell_area : 0.0}]
result slvt_share [expr {$cell_count == 0 || [llength $unknown] > 0 || $slvt > $slvt_limit}] \
  [format "%.2f%% of %d standard cells (%.2f%% of their area), limit %.0f%%%s" \
    $slvt $cell_count $slvt_by_area $slvt_limit \
    [expr {[llength $unknown] ? ", [llength $unknown] cells of no known flavour ([lrange [lsort -unique $unknown] 0 2])" : ""}]]

puts "check_routed: $failures failed"
if {$failures > 0} {
  exit 1
}
