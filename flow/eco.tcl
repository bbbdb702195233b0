# ECO on the routed database: timing repair on extracted parasitics (flow/eco_extract.tcl), then
# a route of the touched nets only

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

# Instances before the repair, to count what it changed, and the pins of each signal net, to
# find the nets whose wires must go
set before_insts [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [eco_net_pins $net]
  }
}

# The incremental router makes the resizer estimate changed nets from global routes, which a
# routed database read from disk does not have (RSZ-0074 in the first try on pass3-160). Changed
# nets are therefore estimated from placement, and every other net keeps its extracted values.
global_route -start_incremental
estimate_parasitics -placement
eco_read_spef $eco_spef
repair_design_helper
# The repair keeps 5 ps of setup and 8 ps of hold, for the wires of the nets that it touches,
# which it estimates from placement and the router then draws. When every net was routed again
# (until pass9-160), that route took 11.8 ps of hold from pass7e-160's repair (5 ps margin) and
# 2.2 ps from pass8-160's. On pass8-160's routed database a margin of 5, 8 and 15 ps added 773,
# 2,292 and about 15,800 buffers; the last left the core at 54.2%.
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
set changed_names [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {![dict exists $before_insts [$inst getName]] || [dict get $before_insts [$inst getName]] ne $now} {
    incr changed_insts
    dict set changed_names [$inst getName] 1
  }
  if {[dict exists $before_insts [$inst getName]]} {
    incr kept_insts
  }
}
# Removed cells count as changes too
incr changed_insts [expr {[dict size $before_insts] - $kept_insts}]

# Only the nets that the repair touched lose their wires: a net that is new, whose pins changed
# (a buffer put in or taken out, a pin swapped), or that has a pin on a new, resized or moved
# instance. The detailed router then routes those from the guides and keeps every other wire as
# it was. A route of every net took 65 to 79 minutes at 8 threads (pass7e-160, pass9-160). The
# extraction runs in a session of its own (flow/eco_extract.tcl), so the kept wires still have
# the router's patches here.
set destroyed 0
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $changed_insts == 0} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $before_nets $name]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_names [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {!$dirty && [dict get $before_nets $name] ne [eco_net_pins $net]} {
    set dirty 1
  }
  if {!$dirty} {
    continue
  }
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 990 "eco: $changed_insts instances new, resized or moved; $touched nets touched, wires removed from $destroyed of them"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Supply pins of the new cells
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# Pin access can fail on a net that the ECO did not touch (DRT-1231), where a new or moved cell
# now blocks the access points of a routed neighbour's pin. The nets of the pins named in the
# router's messages then lose their wires as well, and the router runs again.
proc eco_pins_without_access {log} {
  set pins {}
  foreach {match pin} [regexp -all -inline {No access point for (\S+?)[ .]?(?:\(|$|\n)} $log] {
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
  foreach pin [eco_pins_without_access $route_log] {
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
