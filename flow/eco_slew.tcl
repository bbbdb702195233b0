# ECO on the routed database, after its route: slew. Each pin over its slew limit on the
# extraction of the route has the buffer that drives its net resized to the smallest stronger
# buffer of the same threshold that brings every load of that net under the limit; legalization
# places the larger cell (nothing else moves), the nets on its pins lose their wires and get new
# guides, and flow/eco_route.tcl routes them (ECO_ROUTE_INPUT=5_2_eco_slew.odb).
#
# Not part of make eco (make eco-slew only): on pass12-160 the route of the resized buffer's two
# nets stopped at 146 violations, since legalization put the larger cell over wires of nets that
# keep them, and flow/eco_route.tcl now stops on such a count.
#
# On pass12-160's second ECO the whole new route left 18 loads of one 87-pin net (net24851,
# driven by the BUFx10 place24860) at up to 325.3 ps at FF against 320, where the first ECO's
# route had left them under it. The threshold swap of flow/eco_vt.tcl cannot help there: the
# SLVT variant of the driver took 2.6 ps off, and the slew is the wire's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set slew_spef $::env(RESULTS_DIR)/5_eco.spef
if {![file exists $slew_spef]} {
  utl::error FLW 992 "eco_slew: $slew_spef not found; flow/eco_route.tcl or flow/eco_extract.tcl writes it"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $slew_spef
}
file delete -force $::env(RESULTS_DIR)/5_2_eco_slew.odb

# Pins over their limit, from the timer's own report. Its count must match the timer's, so a
# line that the pattern misses stops the stage.
proc slew_violators {} {
  set count [sta::max_slew_violation_count]
  if {$count == 0} {
    return {}
  }
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] != $count} {
    utl::error FLW 955 "eco_slew: the timer counts $count pins over their slew limit, its report names [llength $pins]"
  }
  return $pins
}

proc slew_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}

global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $slew_spef
}

set violators [slew_violators]
puts "eco_slew: [llength $violators] pins over their slew limit"
set drivers [dict create]
foreach name $violators {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set driver [slew_driver $iterm]
  if {$driver eq "NULL"} {
    utl::warn FLW 954 "eco_slew: $name has no driver in the database"
    continue
  }
  dict lappend drivers [$driver getName] $name
}

set resized {}
dict for {driver_name pins} $drivers {
  set inst [$block findInst $driver_name]
  set from [[$inst getMaster] getName]
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(SL|L|R)$} $from -> vt]} {
    utl::warn FLW 954 "eco_slew: $driver_name ($from) drives [llength $pins] pins over their limit and is not a buffer"
    continue
  }
  set width [[$inst getMaster] getWidth]
  set choices {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^BUFx\\d+f?_ASAP7_75t_${vt}\$" $name] && [$master getWidth] > $width
          && [llength [get_lib_cells -quiet */$name]]} {
        lappend choices [list [$master getWidth] $name]
      }
    }
  }
  set chosen ""
  foreach choice [lsort -integer -index 0 -unique $choices] {
    set to [lindex $choice 1]
    replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$to] 0]
    set over 0
    foreach name $pins {
      if {[lsearch -exact [slew_violators] $name] >= 0} {
        set over 1
      }
    }
    if {!$over} {
      set chosen $to
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$from] 0]
    utl::warn FLW 954 "eco_slew: no larger buffer for $driver_name brings its [llength $pins] pins under their limit"
    continue
  }
  lappend resized $inst
  utl::info FLW 953 "eco_slew: $driver_name $from -> $chosen for [llength $pins] pins over their slew limit"
}

if {![llength $resized]} {
  puts "eco_slew: nothing resized, routed database kept"
  puts "eco_slew: done"
} else {
  # Only the resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set cleared {}
  foreach inst $resized {
    lassign [$inst getLocation] x y
    utl::info FLW 953 "eco_slew: [$inst getName] now at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
  }
  utl::info FLW 953 "eco_slew: wires removed from [llength $cleared] nets: [join $cleared {, }]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slew.rpt
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_slew.odb
  puts "eco_slew: done"
}
