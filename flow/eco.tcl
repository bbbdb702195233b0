# ECO on the routed database: timing repair on extracted parasitics (flow/eco_extract.tcl), then
# a route of every net from new guides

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
repair_design_helper
# Every wire is routed again below, so each path's parasitics move: the repair keeps 5 ps of
# setup and 8 ps of hold. The new route took 11.8 ps of hold from pass7e-160's repair (5 ps
# margin) and 2.2 ps from pass8-160's. On pass8-160's routed database a margin of 5, 8 and
# 15 ps added 773, 2,292 and about 15,800 buffers; the last left the core at 54.2%.
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 8
repair_timing_helper

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
  if {[$net isSpecial] || $changed_insts == 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 990 "eco: $changed_insts instances new, resized or moved; wires removed from all $destroyed routed nets"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Supply pins of the new cells
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# Pin access can fail on a net that the ECO did not touch (DRT-1231), where a new or moved cell
# now blocks the access points of a routed neighbour's pin. The nets of the pins named in the
# router's messages then lose their wires as well, and the router runs again.
# This OpenROAD words it "Pin NAME does not have access point" (pass9-160's routed database:
# "Pin order_sb.dat_data\[215\]$_DFFE_PP_/SE does not have access point"), older ones "No access
# point for NAME". The router prints the database's own name, whose brackets carry a backslash.
proc eco_pins_without_access {log} {
  set pins {}
  foreach {match pin} [regexp -all -inline {No access point for (\S+?)[ .]?(?:\(|$|\n)} $log] {
    lappend pins $pin
  }
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc eco_pin_net {block pin} {
  set split [string last / $pin]
  set owner [string range $pin 0 [expr {$split - 1}]]
  set term [string range $pin [expr {$split + 1}] end]
  if {$owner eq "PIN"} {
    set bterm [$block findBTerm $term]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    # The same name with its brackets escaped, as the database holds it
    set inst [$block findInst [string map {\\\[ \\\[ \\\] \\\] [ \\\[ ] \\\]} $owner]]
  }
  if {$inst eq "NULL"} {
    return "NULL"
  }
  set iterm [$inst findITerm $term]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# With nothing repaired, the routed wires stay as they are
set route_rounds 0
while {$changed_insts > 0} {
  utl::teeStringBegin
  set route_failed [catch {detailed_route {*}$route_args} route_message]
  set route_log [utl::teeStringEnd]
  if {!$route_failed} {
    break
  }
  incr route_rounds
  if {![string match *DRT-1231* $route_message] || $route_rounds > 3} {
    error "eco: detailed route failed in round $route_rounds: $route_message"
  }
  set cleared 0
  foreach pin [eco_pins_without_access "$route_log\n$route_message"] {
    set net [eco_pin_net $block $pin]
    if {$net eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    utl::info FLW 991 "eco: no access point for $pin, net [$net getName] routed again"
  }
  if {$cleared == 0} {
    error "eco: DRT-1231 in round $route_rounds, and no wire of the nets it names is left to clear"
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

if {$changed_insts == 0} {
  # 5_2_route.odb on disk is the routed database, untouched
  puts "eco: nothing to repair, routed database kept"
} else {
  # The database is written before the new wires are extracted (see flow/eco_extract.tcl)
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

  # Timing again on the new wires, for the log only
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
  eco_read_spef $eco_spef
  puts "eco: after repair and routing"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
}
puts "eco: done"
