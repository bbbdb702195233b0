# ECO, last step: the detailed route of flow/eco.tcl's repaired database, in a session that
# holds no parasitics and no global router

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_ROUTE_INPUT names another database to route: flow/eco_slew.tcl's, whose other nets keep
# their wires
load_design [expr {[env_var_exists_and_non_empty ECO_ROUTE_INPUT] ? $::env(ECO_ROUTE_INPUT) : "5_2_eco_repaired.odb"}] 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

set route_rounds 0
while {1} {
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

# The router's own count after its last iteration must be 0; it stops at its last iteration
# whatever the count (pass12-160's slew step: 146 violations left after 10 iterations)
proc eco_route_violations {log} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    return ""
  }
  return [lindex $counts end]
}
set route_violations [eco_route_violations $route_log]
if {$route_violations eq ""} {
  error "eco: no violation count in the detailed router's log"
}
if {$route_violations > 0} {
  error "eco: the detailed route ended with $route_violations violations ($::env(REPORTS_DIR)/5_eco_drc.rpt)"
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# The database is written before the new wires are extracted (see flow/eco_extract.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Timing again on the new wires, for the log only
proc eco_read_spef {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}
set eco_spef $::env(RESULTS_DIR)/5_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
eco_read_spef $eco_spef
puts "eco: after repair and routing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
puts "eco_route: done"
