# Floorplan and scan targets, held against a placed database and the flow settings

# Targets of the floorplan (architecture, "Floorplan"); the routed
# utilization is estimated from the placed one by the growth rule below.
set target_utilization 52.0
set utilization_band 2.0
set routed_growth 1.10
set target_aspect 1.5
set aspect_tolerance 0.005
set shortest_row_um 14.0
set pin_edge_um 0.1
set m7_share [expr {1.0 / 3.0}]
set signal_top M7
set supply_layers {M1 M2 M8 M9}

set database $::env(CHECK_ODB)
if {[file pathtype $database] ne "absolute"} {
  set database [file join $::env(RESULTS_DIR) $database]
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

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

# Utilization: standard cells, taps and macros over the core
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set routed [expr {100.0 * ($routed_growth * $cell_area + $tap_area + $macro_area) / $core_area}]
result utilization [expr {$placed > $target_utilization || abs($routed - $target_utilization) > $utilization_band}] \
  [format "placed %.1f%%, routed estimate %.1f%% (cells x %.2f), target %.0f%% +/- %.0f" \
    $placed $routed $routed_growth $target_utilization $utilization_band]

# Outline 1.5 times as tall as wide
set aspect [expr {double([$die dy]) / [$die dx]}]
result aspect [expr {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect}] \
  [format "die %.2f x %.2f um, height/width %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# Macro rows, orientation and pin side
set rows_ok 1
set row_detail {}
foreach {row patterns expected edge} [list \
    north $::env(MACRO_ROW_NORTH) {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128} top \
    south $::env(MACRO_ROW_SOUTH) {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x64} bottom] {
  set members {}
  foreach inst $macros {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  set masters [lsort [lmap inst $members {[$inst getMaster] getName}]]
  if {$masters ne [lsort $expected]} {
    set rows_ok 0
    lappend row_detail "$row row holds {$masters}"
    continue
  }
  set last_right -1
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] {
    set box [$inst getBBox]
    set gap [expr {$edge eq "top" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$gap < 0 || [um $gap] >= 0.27} {
      set rows_ok 0
      lappend row_detail "[$inst getName] [format %.3f [um $gap]] um off the $edge edge"
    }
    if {[$box xMin] < $last_right} {
      set rows_ok 0
      lappend row_detail "[$inst getName] overlaps its western neighbour"
    }
    set last_right [$box xMax]
  }
}
result macro_rows [expr {!$rows_ok}] [expr {$rows_ok ? "write SRAMs flush north, completion SRAMs flush south" : [join $row_detail "; "]}]

set facing_ok 1
set facing_detail {}
foreach inst $macros {
  set orient [$inst getOrient]
  set west [$inst getBBox]
  set far 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[um [expr {[$pin xMin] - [$west xMin]}]] > $pin_edge_um} {
      incr far
    }
  }
  if {$orient ni {R0 MX} || $far > 0} {
    set facing_ok 0
    lappend facing_detail "[$inst getName] $orient, $far signal pins off the west edge"
  }
}
result macro_orientation [expr {!$facing_ok}] \
  [expr {$facing_ok ? "[llength $macros] SRAMs with every signal pin on the west edge" : [join $facing_detail "; "]}]

# Keep-outs: the halo of every macro free of rows and covered by a placement
# blockage; cells are judged only once legalized, since global placement
# still lets them overlap the edges
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list $macro \
    [expr {max([$core xMin], [$box xMin] - $halo_x)}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {min([$core yMax], [$box yMax] + $halo_y)}]]
}

proc overlaps {box keepout} {
  lassign $keepout macro x1 y1 x2 y2
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

set row_intrusions 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr row_intrusions
    }
  }
}
set uncovered 0
foreach keepout $keepouts {
  lassign $keepout macro x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
result keepout_halo [expr {$row_intrusions + $uncovered}] [format \
  "%.2f x %.2f um halos: %d rows inside, %d without a placement blockage" \
  [um $halo_x] [um $halo_y] $row_intrusions $uncovered]

set site [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set legal 1
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height || ([$box xMin] - [$core xMin]) % $site} {
    set legal 0
    break
  }
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies inside the keep-out of [[lindex $keepout 0] getName]"
      }
    }
  }
}
if {$legal} {
  result keepout_cells $intruders "$intruders cells inside the macro keep-outs"
} else {
  puts "NOTE keepout_cells: not judged, the placement is not legalized yet"
}

set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $shortest_row_um} {
    incr short_rows
  }
}
result short_rows $short_rows "$short_rows rows narrower than $shortest_row_um um"

# Pin sides: TLP west, CHI east, AHB-Lite, clocks, resets and test south
set width [$die dx]
set height [$die dy]
set sides {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  dict set sides [$bterm getName] [list $side $x $y]
}
result pins_placed $unplaced "$unplaced ports without a placed pin"

set rules {
  tlp_rx_*      west  north_half
  tlp_tx_*      west  south_half
  chi_txdat_*   east  north_half
  chi_rxdat_*   east  south_half
  chi_txreq_*   east  between
  chi_txrsp_*   east  between
  chi_rxrsp_*   east  between
  chi_*link*    east  between
  chi_*sactive  east  between
  ahb_*         south any
  clk           south any
  rst_n         south any
  hclk          south any
  hresetn       south any
  scan_*        south any
  test_mode     south any
}
set txdat_low $height
set rxdat_high 0
dict for {name place} $sides {
  lassign $place side x y
  if {[string match chi_txdat_* $name]} {
    set txdat_low [expr {min($txdat_low, $y)}]
  } elseif {[string match chi_rxdat_* $name]} {
    set rxdat_high [expr {max($rxdat_high, $y)}]
  }
}
set misplaced 0
dict for {name place} $sides {
  lassign $place side x y
  set rule {}
  foreach {pattern rule_side span} $rules {
    if {[string match $pattern $name]} {
      set rule [list $rule_side $span]
      break
    }
  }
  if {$rule eq ""} {
    incr misplaced
    puts "  $name has no pin side rule"
    continue
  }
  lassign $rule rule_side span
  set ok [expr {$side eq $rule_side}]
  switch $span {
    north_half { set ok [expr {$ok && $y >= [$die yMin] + $height / 2}] }
    south_half { set ok [expr {$ok && $y <= [$die yMin] + $height / 2}] }
    between    { set ok [expr {$ok && $y < $txdat_low && $y > $rxdat_high}] }
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "  $name is on the $side side at ([format %.2f [um $x]], [format %.2f [um $y]]), rule $rule_side $span"
    }
  }
}
result pin_sides $misplaced "$misplaced of [dict size $sides] pins off their side"

# Routing layers: signal M1 to M7, supply straps on M1, M2, M8 and M9 only
set settings_ok [expr {$::env(MAX_ROUTING_LAYER) eq $signal_top}]
result routing_settings [expr {!$settings_ok}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)"

set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set high_signal 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_signal
      }
    }
  }
}
result signal_layers $high_signal "$high_signal port pins above $signal_top"

set stray_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      if {[[$box getTechLayer] getName] ni $supply_layers} {
        incr stray_supply
      }
    }
  }
}
result supply_layers $stray_supply "$stray_supply supply straps off $supply_layers"

# M7 channels: vertical blockages, evenly spaced, a third of the M7 tracks
set m7 [$tech findLayer M7]
set channels {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend channels [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set channels [lsort -integer -index 0 $channels]
set grid [$block findTrackGrid $m7]
set tracks 0
set blocked 0
set channel_failures {}
if {$grid eq "NULL"} {
  lappend channel_failures "no M7 track grid"
} else {
  foreach x [$grid getGridX] {
    if {$x < [$die xMin] || $x > [$die xMax]} {
      continue
    }
    incr tracks
    foreach channel $channels {
      if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
        incr blocked
        break
      }
    }
  }
}
set share [expr {$tracks ? double($blocked) / $tracks : 0.0}]
if {$share < $m7_share} {
  lappend channel_failures [format "%.1f%% of the tracks" [expr {100 * $share}]]
}
set pitches {}
for {set k 0} {$k < [llength $channels]} {incr k} {
  lassign [lindex $channels $k] x1 x2 y1 y2
  if {$y1 > [$die yMin] || $y2 < [$die yMax]} {
    lappend channel_failures "channel $k does not span the die"
  }
  if {$k > 0} {
    lappend pitches [expr {($x1 + $x2 - [lindex $channels $k-1 0] - [lindex $channels $k-1 1]) / 2}]
  }
}
if {[llength $channels] < 2} {
  lappend channel_failures "[llength $channels] channels"
} elseif {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] > [$m7 getPitchX]} {
  lappend channel_failures "uneven pitch"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$box getTechLayer] eq $m7}]
      }
      if {!$on_m7} {
        continue
      }
      foreach channel $channels {
        if {[$box xMax] > [lindex $channel 0] && [$box xMin] < [lindex $channel 1]} {
          lappend channel_failures "supply metal on M7 in a channel at [format %.3f [um [$box xMin]]] um"
          break
        }
      }
    }
  }
}
result m7_channels [llength $channel_failures] [format "%d channels, %d of %d M7 tracks blocked (%.1f%%)%s" \
  [llength $channels] $blocked $tracks [expr {100 * $share}] \
  [expr {[llength $channel_failures] ? ": [join [lrange $channel_failures 0 4] {; }]" : ""}]]

# Scan: every flop a scan flop, bar the reset synchronizers

# ASAP7 has no scan flop with an asynchronous reset. Such a flop is allowed
# only as a reset synchronizer stage, whose reset comes from a reset port,
# directly or through buffers only (the port buffer, and any that repair
# added after it).
proc from_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          return 0
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return 0
}

set flops 0
set scan_flops 0
set synchronizers 0
set plain {}
set loose_scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    continue
  }
  incr flops
  if {[string match SDF* $master]} {
    incr scan_flops
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr loose_scan
      }
    }
  } elseif {[string match DFFASRHQN* $master] && [from_port [[$inst findITerm RESETN] getNet]]} {
    incr synchronizers
  } else {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {[llength $plain] > 0 || $loose_scan > 0 || $scan_flops == 0}] \
  [format "%d scan flops of %d flops, %d reset synchronizer stages, %d other flops, %d loose SE/SI pins%s" \
    $scan_flops $flops $synchronizers [llength $plain] $loose_scan \
    [expr {[llength $plain] ? " (first: [lrange $plain 0 2])" : ""}]]

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
