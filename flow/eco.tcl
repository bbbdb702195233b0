# ECO on the routed database: timing repair on extracted parasitics (flow/eco_extract.tcl) and
# new guides for every net; flow/eco_route.tcl routes them

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_eco.spef

# The SPEF goes to every corner by name. With both corners defined, read_spef without -corner
# annotated the slow corner only, and the fast corner was timed without wires: on pass9-160's
# worst hold path the flow's timer read +10.9 ps that way and -5.08 ps with -corner, as sign-off
# did, and the ECO had repaired hold on the first figure (16 endpoints missed in sign-off).
proc eco_read_spef {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

# Parasitics of the routed wires, from flow/eco_extract.tcl's own session (see there)
if {![file exists $eco_spef]} {
  utl::error FLW 992 "eco: $eco_spef not found; flow/eco_extract.tcl writes it"
}
eco_read_spef $eco_spef

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Instances before the repair, to count what it changed
set before_insts [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# The incremental router makes the resizer estimate changed nets from global routes, which a
# routed database read from disk does not have (RSZ-0074 in the first try on pass3-160). Changed
# nets are therefore estimated from placement, and every other net keeps its extracted values.
global_route -start_incremental
estimate_parasitics -placement
eco_read_spef $eco_spef
# SRAM clock taps
#
# flow/post_cts.tcl feeds each SRAM's clock buffer from the net that drives the leaf buffer
# nearest the SRAM's clock pin, whatever that net's level in the tree. In pass12-160 that net was
# a level-3 one for wr_buffer.banks[0].ram_low, whose clock pin came 429.3 ps after the source
# edge at the slow corner, 9.7 ps before the earliest register clock pin, and clk skew read
# 83.7 ps against the limit of 80. Here, on the extracted parasitics, an SRAM clock pin whose
# late latency at either corner lies more than the limit less 10 ps from the earliest or the
# latest register clock pin (the window) has its buffer's input moved to another net of the
# same ungated tree, one with an input pin within 2 um of the buffer's input. The chosen net is
# the one whose predicted latency lies in the window at both corners with the least change at
# the slow corner; the prediction adds the buffer stage's present delay to the latency at that
# net's pin. The buffer keeps its place. A placement estimate of the two nets moved clock pins
# by up to 38 ps on pass12-160, so the extraction is edited instead (flow/spef_retap.py): the
# moved pin's node stays on the old net as an internal node, and on the new net it hangs from
# the pin beside it by the distance between them in M2. The repair below times the new taps.
set tap_limit [expr {[env_var_exists_and_non_empty SKEW_LIMIT_PS] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set tap_window [expr {$tap_limit - 10.0}]
set tap_reach [ord::microns_to_dbu 2.0]
set tap_clock [sta::find_clock clk]
set tap_corners $::env(CORNERS)

# Late latency of the clock's active edge at a pin, per corner, as scripts/check_skew.tcl takes it
proc eco_latency {pin edge} {
  global tap_clock
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set result [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name source_edge]
          && $name eq "clk" && $source_edge eq $mark} {
        set value [expr {1e12 * ([$path arrival] - [$tap_clock time $edge])}]
        if {![dict exists $result $corner] || $value > [dict get $result $corner]} {
          dict set result $corner $value
        }
      }
    }
    $paths finish
  }
  return $result
}

proc eco_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[string first "\\" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [sta::sta_to_db_pin $pin] ne $iterm} {
    return ""
  }
  return $pin
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The net at the head of a chain of buffers: the tree's root, or a clock gate's output
proc eco_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  return $net
}

proc eco_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

sta::find_timing
set tap_registers [dict create]
set tap_srams {}
foreach edge {rise fall} {
  foreach pin [all_registers -clock_pins -${edge}_clock clk] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      lappend tap_srams [list $pin $edge]
      continue
    }
    dict for {corner value} [eco_latency $pin $edge] {
      if {![dict exists $tap_registers $corner]} {
        dict set tap_registers $corner [list $value $value]
      }
      lassign [dict get $tap_registers $corner] low high
      dict set tap_registers $corner [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
  }
}
set tap_bounds [dict create]
foreach corner $tap_corners {
  if {![dict exists $tap_registers $corner]} {
    utl::error FLW 969 "eco: no register clock latency of clk at the $corner corner"
  }
  lassign [dict get $tap_registers $corner] low high
  dict set tap_bounds $corner [list [expr {$high - $tap_window}] [expr {$low + $tap_window}]]
  utl::info FLW 968 [format "eco: %s register clock pins %.1f to %.1f ps, SRAM clock pins to lie in %.1f to %.1f ps" \
    $corner $low $high {*}[dict get $tap_bounds $corner]]
}
proc eco_in_window {latencies} {
  global tap_bounds tap_corners
  foreach corner $tap_corners {
    lassign [dict get $tap_bounds $corner] low high
    if {![dict exists $latencies $corner]} {
      return 0
    }
    set value [dict get $latencies $corner]
    if {$value < $low || $value > $high} {
      return 0
    }
  }
  return 1
}
proc eco_latency_text {latencies} {
  set text {}
  dict for {corner value} $latencies {
    lappend text [format "%s %.1f ps" $corner $value]
  }
  return [join $text ", "]
}

set tap_moves {}
set tap_moved {}
set tap_nets {}
set tap_slow [lindex $tap_corners 0]
set tap_scene [sta::find_scene $tap_slow]
set tap_layer [[[ord::get_db] getTech] findLayer M2]
foreach entry $tap_srams {
  lassign $entry pin edge
  set sram_latency [eco_latency $pin $edge]
  if {[eco_in_window $sram_latency]} {
    continue
  }
  set sram_iterm [sta::sta_to_db_pin $pin]
  set sram_name [[$sram_iterm getInst] getName]
  set driver [eco_net_driver [$sram_iterm getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 981 "eco: $sram_name/clk ([eco_latency_text $sram_latency]) lies outside the window and has no buffer of its own to move"
    continue
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  set parent [$input getNet]
  set root [eco_tree_root $parent]
  set buffer_latency [eco_latency [eco_sta_pin $input] $edge]
  lassign [eco_center $input] bx by
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $parent || $net eq [$sram_iterm getNet]} {
      continue
    }
    set anchor ""
    set anchor_distance 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [eco_center $iterm] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance <= $tap_reach && ($anchor eq "" || $distance < $anchor_distance)} {
        set anchor $iterm
        set anchor_distance $distance
      }
    }
    if {$anchor eq "" || [eco_tree_root $net] ne $root} {
      continue
    }
    set anchor_pin [eco_sta_pin $anchor]
    if {$anchor_pin eq ""} {
      continue
    }
    set anchor_latency [eco_latency $anchor_pin $edge]
    set predicted [dict create]
    foreach corner $tap_corners {
      if {[dict exists $anchor_latency $corner]} {
        dict set predicted $corner [expr {[dict get $anchor_latency $corner] + [dict get $sram_latency $corner]
          - [dict get $buffer_latency $corner]}]
      }
    }
    if {![eco_in_window $predicted]} {
      continue
    }
    set change [expr {abs([dict get $predicted $tap_slow] - [dict get $sram_latency $tap_slow])}]
    if {$best eq "" || $change < [lindex $best 0]} {
      set best [list $change $net $anchor $anchor_distance $predicted]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 981 "eco: $sram_name/clk ([eco_latency_text $sram_latency]) lies outside the window, and no net of its tree within 2 um of [$buffer getName]/A brings it in"
    continue
  }
  lassign $best change net anchor anchor_distance predicted
  set length [expr {max([ord::dbu_to_microns $anchor_distance], 0.1) * 1e-6}]
  set resistance [expr {[est::layer_resistance $tap_layer $tap_scene] * $length}]
  set capacitance [expr {[est::layer_capacitance $tap_layer $tap_scene] * $length * 1e12}]
  lappend tap_moves [join [list [$buffer getName] A [$parent getName] [$net getName] \
    [[$anchor getInst] getName] [[$anchor getMTerm] getName] $resistance $capacitance] ,]
  lappend tap_moved [list $pin $edge $sram_name]
  lappend tap_nets [$parent getName] [$net getName]
  $input disconnect
  $input connect $net
  utl::info FLW 982 [format "eco: %s/clk (%s) moved from %s to %s: %s/A now on %s beside %s/%s (%.2f um), predicted %s" \
    $sram_name [eco_latency_text $sram_latency] [$parent getName] [$net getName] [$buffer getName] [$net getName] \
    [[$anchor getInst] getName] [[$anchor getMTerm] getName] [ord::dbu_to_microns $anchor_distance] \
    [eco_latency_text $predicted]]
}
if {[llength $tap_moves]} {
  set tap_spef $::env(RESULTS_DIR)/5_eco_taps.spef
  if {[catch {exec python3 $::env(WOODLARK_FLOW)/spef_retap.py $eco_spef $tap_spef {*}$tap_moves} tap_log]} {
    utl::error FLW 996 "eco: flow/spef_retap.py failed: $tap_log"
  }
  puts $tap_log
  set eco_spef $tap_spef
  estimate_parasitics -placement
  eco_read_spef $eco_spef
  sta::find_timing
  foreach entry $tap_moved {
    lassign $entry pin edge sram_name
    set latency [eco_latency $pin $edge]
    if {[eco_in_window $latency]} {
      utl::info FLW 982 "eco: $sram_name/clk now at [eco_latency_text $latency]"
    } else {
      utl::warn FLW 981 "eco: $sram_name/clk at [eco_latency_text $latency] after the move, still outside the window"
    }
  }
} else {
  utl::info FLW 982 "eco: every SRAM clock pin lies in the window"
}

# Register clock pins that the tree builder left on a trunk net, one that also drives the
# tree's own buffers (clkbuf_*), each get a buffer of their own beside them, of the master that
# most of the trunk's buffers have. Pass11-160's tree left regs.data_word[6] on the hclk trunk
# clknet_1_0_0_hclk, which runs from its BUFx24 driver to 13 leaf buffers over 116 um, and the
# register's clock pin had 121.7 ps of slew at TT (sign-off's clocks check: at most 60). The
# pin then has a buffer ahead of it, as every other register of its clock has, and the repair
# below times it so. Legalization places the new buffer.
set rehung 0
set edited_trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set register_pins {}
  set masters [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkbuf_* [$inst getName]]} {
      dict incr masters [$master getName]
    } elseif {![$master isBlock] && [$master isSequential]} {
      lappend register_pins $iterm
    }
  }
  if {![llength $register_pins] || ![dict size $masters]} {
    continue
  }
  lappend edited_trunks [$net getName]
  set buffer_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
  set library_master [[ord::get_db] findMaster $buffer_master]
  foreach iterm $register_pins {
    set register [$iterm getInst]
    lassign [$register getLocation] x y
    set buffer [odb::dbInst_create $block $library_master clkbuf_eco_$rehung]
    set leaf_net [odb::dbNet_create $block clknet_eco_$rehung]
    $leaf_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $leaf_net
      }
    }
    $iterm disconnect
    $iterm connect $leaf_net
    incr rehung
    utl::info FLW 965 [format "eco: %s/%s on trunk %s, now behind %s (%s)" [$register getName] \
      [[$iterm getMTerm] getName] [$net getName] [$buffer getName] $buffer_master]
  }
}
# The estimator's parasitics no longer match the edited nets (repair_design stopped with
# EST-0104 without this): estimate again and read the extraction again, without the edited
# trunks. Their extracted networks still end at the register pins, so the new buffers' inputs
# had no wire ahead of them: in the ECO of 89cb917 the repair saw regs.data_word[6]/D meet its
# 8 ps hold margin, and after the route the flow's timer read -1.24 ps there. The trunks keep
# the placement estimate, as the repair's other changed nets do.
if {$rehung} {
  set edited_spef $::env(RESULTS_DIR)/5_eco_edited.spef
  set indices {}
  foreach name $edited_trunks {
    set index [exec awk -v name=$name {$2 == name && /^\*[0-9]+ / { print $1; exit }} $eco_spef]
    if {$index eq ""} {
      utl::error FLW 966 "eco: net $name not found in the name map of $eco_spef"
    }
    lappend indices $index
  }
  exec awk -v "drop=[join $indices { }]" {
    BEGIN { count = split(drop, list, " "); for (i = 1; i <= count; i++) dropped[list[i]] = 1 }
    /^\*D_NET / { skip = ($2 in dropped); if (skip) found++ }
    !skip { print }
    /^\*END/ { skip = 0 }
    END { if (found != count) exit 1 }
  } $eco_spef > $edited_spef
  estimate_parasitics -placement
  eco_read_spef $edited_spef
  utl::info FLW 967 "eco: extraction read again without the edited trunks [join $edited_trunks {, }]"
}

# Slew limits less a margin: the whole route below lengthens some nets. On
# pass12-160 one buffer's 87 loads rose from 284 ps of slew at the fast corner on the routed
# database to 325 ps after the ECO's route, over the 320 ps limit, while the repair had found
# nothing to mend. Of that database's pins, 55 lay above 272 ps (15% under the limit).
set ::env(SLEW_MARGIN) [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 15}]
utl::info FLW 944 "eco: repair_design with a slew margin of $::env(SLEW_MARGIN)%"
repair_design_helper
# Every wire is routed again below, so each path's parasitics move: the repair keeps 5 ps of
# setup and 8 ps of hold. The new route took 11.8 ps of hold from pass7e-160's repair (5 ps
# margin) and 2.2 ps from pass8-160's. On pass8-160's routed database a margin of 5, 8 and
# 15 ps added 773, 2,292 and about 15,800 buffers; the last left the core at 54.2%.
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 8
repair_timing_helper

# Buffers out of the rail spans listed in flow/ir_spread.txt. Each span lies between two via
# stacks of the rails, and its buffers, packed into one or two rows, drew their current along
# those rows' rails alone; pass11-160's sign-off found its worst static drop there. Sorted by x,
# the span's buffers go round-robin into the given number of rows from its top row down, keeping
# their x, and legalization then puts each on the nearest free sites. Clock buffers stay.
set spread_moved [dict create]
set spread_file [expr {[env_var_exists_and_non_empty ECO_SPREAD_FILE] ? $::env(ECO_SPREAD_FILE) : ""}]
if {$spread_file ne ""} {
  set channel [open $spread_file]
  set spread_lines [split [read $channel] "\n"]
  close $channel
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach line $spread_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 5} {
      utl::error FLW 962 "eco: $spread_file: a span is x1 x2 y1 y2 rows, not '$line'"
    }
    lassign $line x1 x2 y1 y2 rows
    lassign [lmap value [list $x1 $x2 $y1 $y2] {ord::microns_to_dbu $value}] bx1 bx2 by1 by2
    set picked {}
    set top ""
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x < $bx1 || $x >= $bx2 || $y < $by1 || $y > $by2} {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        continue
      }
      lappend picked [list $x $inst]
      if {$top eq "" || $y > $top} {
        set top $y
      }
    }
    if {![llength $picked]} {
      utl::error FLW 963 "eco: no buffer in the span $line of $spread_file"
    }
    set count 0
    foreach item [lsort -integer -index 0 $picked] {
      lassign $item x inst
      $inst setLocation $x [expr {$top - ($count % $rows) * $row_height}]
      dict set spread_moved [$inst getName] 1
      incr count
    }
    utl::info FLW 964 "eco: $count buffers of the span $x1 to $x2 um, $y1 to $y2 um spread over $rows rows"
  }
}

# Only new, resized and spread cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
      && ![dict exists $spread_moved $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what the repair changed, for the log
set changed_insts 0
set kept_insts 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {![dict exists $before_insts [$inst getName]] || [dict get $before_insts [$inst getName]] ne $now} {
    incr changed_insts
  }
  if {[dict exists $before_insts [$inst getName]]} {
    incr kept_insts
  }
}
# Removed cells count as changes too
incr changed_insts [expr {[dict size $before_insts] - $kept_insts}]
# (the clock buffers added above are new instances and counted already)
# Moved SRAM clock taps change no instance, but two nets each
set eco_changes [expr {$changed_insts + [llength $tap_moves]}]

# Every signal net loses its wires and the detailed router routes the whole design again from
# the guides, as the route stage does. A route of only the touched nets (3,850 nets, with the
# extraction in its own session so that the kept wires had their patches) was tried on
# pass9-160's routed database: its first iteration took 19.5 minutes at 8 threads and 39 GB,
# and then stopped with DRT-1231 on the scan-enable pin of a register whose net, neighbours
# and pins the repair had not touched (order_sb.dat_data[215], nothing changed within 2 um),
# which would need another round of the same length. The whole route took 65 to 79 minutes
# (pass7e-160, pass9-160) and leaves no such pin.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $eco_changes == 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 990 "eco: $changed_insts instances new, resized or moved, [llength $tap_moves] SRAM clock taps moved; wires removed from all $destroyed routed nets"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed route runs in a session of its own (flow/eco_route.tcl), which reads this
# database with its new guides and holds neither the SPEF of both corners nor the global
# router. On a copy of pass10-160's routed database the two sessions gave the same repair and
# route as one session, at 5.6 GiB and 35.7 GiB peak against 40.4 GiB.
if {$eco_changes == 0} {
  # 5_2_route.odb on disk is the routed database, untouched
  puts "eco: nothing to repair, routed database kept"
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_repaired.odb
}
puts "eco: done"
