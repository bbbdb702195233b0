# ECO, last step on the routed database: hold by threshold swaps, with no wire changed
#
# The whole new route of flow/eco_route.tcl moves the parasitics of every net, so a path that the
# repair left with its 8 ps of hold can come out short: pass12-160's second ECO left two scan
# hops short at FF (order_sb.np_unsupported[0]/SI -1.668 ps, order_sb.np_first[3][2]/SI
# -0.072 ps), each a register's QN straight to the next one's SI with the capture clock 34 ps
# later. Here, on the extraction of the new route (5_eco.spef, which flow/eco_route.tcl writes),
# each endpoint under HOLD_TARGET gets cells of its path swapped to the next slower threshold
# variant of the same cell (SLVT to LVT, LVT to RVT): the launching register first, then the cells
# from the endpoint back. A variant is used only if its library cell has the same size, pins and
# obstructions as the one it replaces, which is checked here, so every wire keeps its pins and
# nothing is routed again. A swap stays only if the endpoint's hold improves, no input pin of the
# swapped cell falls below the target or below its own slack before, and the worst setup slack
# stays at or above the lower of its value before and SETUP_FLOOR.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set vt_spef $::env(RESULTS_DIR)/5_eco.spef
if {![file exists $vt_spef]} {
  utl::error FLW 992 "eco_vt: $vt_spef not found; flow/eco_route.tcl or flow/eco_extract.tcl writes it"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_spef
}

# Picoseconds, the user unit of slacks here (sta::worst_slack_cmd gives seconds)
set vt_hold_target [expr {[env_var_exists_and_non_empty HOLD_TARGET] ? $::env(HOLD_TARGET) : 2.0}]
set vt_setup_floor [expr {[env_var_exists_and_non_empty SETUP_FLOOR] ? $::env(SETUP_FLOOR) : 5.0}]
proc vt_worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
set vt_endpoint_limit 200

puts "eco_vt: before"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Threshold order from fast to slow, by the kit's cell name suffix
proc vt_slower {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
    set next [dict get {SL L L R R {}} $vt]
    if {$next ne ""} {
      return $stem$next
    }
  }
  return ""
}

# Size, pins and the obstructions on routing and cut layers of a library cell, in a form that
# compares. The threshold variants differ only in their implant obstructions (LVTN, RVTN, ...).
proc vt_layout {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set pins {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [$mterm getIoType] [lsort $pins]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend obstructions [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $obstructions]
  return [lsort -index 0 $shapes]
}

set vt_same [dict create]
proc vt_same_layout {from to} {
  global vt_same
  set key "$from $to"
  if {![dict exists $vt_same $key]} {
    set db [ord::get_db]
    dict set vt_same $key [expr {[vt_layout [$db findMaster $from]] eq [vt_layout [$db findMaster $to]]}]
    if {![dict get $vt_same $key]} {
      utl::info FLW 958 "eco_vt: $to differs in layout from $from, so it is not used"
    }
  }
  return [dict get $vt_same $key]
}

# Worst hold slack at a pin, or "" when no path ends there
proc vt_hold_at {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Hold slacks of an instance's data input pins
proc vt_input_holds {inst} {
  set holds [dict create]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock] } {
      continue
    }
    set slack [vt_hold_at $pin]
    if {$slack ne ""} {
      dict set holds [get_full_name $pin] $slack
    }
  }
  return $holds
}

# Endpoints under the target, each with its path's cells: launching instance first, then the
# cells from the endpoint back (the endpoint's own cell left out). The path ends are read out at
# once, since a later search frees them.
proc vt_short_endpoints {} {
  global vt_hold_target vt_endpoint_limit
  set result {}
  foreach path [find_timing_paths -path_delay min -slack_max $vt_hold_target -group_path_count $vt_endpoint_limit \
                  -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set end_inst [get_full_name [$endpoint instance]]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {$name ne $end_inst && $name ni $cells} {
        lappend cells $name
      }
    }
    set start [lindex $cells 0]
    set ordered [concat [list $start] [lreverse [lrange $cells 1 end]]]
    lappend result [list [get_full_name $endpoint] [get_property $path slack] $ordered]
  }
  return $result
}

set vt_swaps 0
set vt_tried [dict create]
set vt_left {}
foreach entry [vt_short_endpoints] {
  lassign $entry endpoint_name slack cells
  set endpoint [get_pins $endpoint_name]
  set slack [vt_hold_at $endpoint]
  foreach cell_name $cells {
    if {$slack >= $vt_hold_target} {
      break
    }
    if {[dict exists $vt_tried $cell_name]} {
      continue
    }
    dict set vt_tried $cell_name 1
    set cell [get_cells $cell_name]
    set inst [sta::sta_to_db_inst $cell]
    set from [[$inst getMaster] getName]
    set to [vt_slower $from]
    if {$to eq "" || [[ord::get_db] findMaster $to] eq "NULL" || ![vt_same_layout $from $to]} {
      continue
    }
    # Cells that drive a clock net stay as they are
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell || [[$inst getMaster] isBlock]} {
      continue
    }
    set setup_before [vt_worst_setup]
    set inputs_before [vt_input_holds $cell]
    replace_cell $cell [lindex [get_lib_cells */$to] 0]
    set slack_after [vt_hold_at $endpoint]
    set setup_after [vt_worst_setup]
    set keep [expr {$slack_after > $slack && $setup_after >= min($setup_before, $vt_setup_floor)}]
    if {$keep} {
      dict for {pin before} $inputs_before {
        set after [vt_hold_at [get_pins $pin]]
        if {$after ne "" && $after < min($before, $vt_hold_target)} {
          set keep 0
        }
      }
    }
    if {$keep} {
      incr vt_swaps
      utl::info FLW 957 [format "eco_vt: %s %s -> %s; hold at %s %.3f -> %.3f ps, worst setup %.3f ps" \
        $cell_name $from $to $endpoint_name $slack $slack_after $setup_after]
      set slack $slack_after
    } else {
      replace_cell $cell [lindex [get_lib_cells */$from] 0]
    }
  }
  if {$slack < $vt_hold_target} {
    lappend vt_left [format "%s %.3f ps" $endpoint_name $slack]
  }
}

puts "eco_vt: after $vt_swaps swaps"
report_worst_slack -max
report_worst_slack -min
report_tns -min
if {[llength $vt_left]} {
  utl::warn FLW 956 "eco_vt: [llength $vt_left] endpoints still under the hold target: [join [lrange $vt_left 0 9] {, }]"
}

if {$vt_swaps} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  puts "eco_vt: no swap, routed database kept"
}
puts "eco_vt: done"
