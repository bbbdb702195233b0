# clk skew at the slow and fast corners, over every register and SRAM clock pin of the tree

set clock_name clk
set limit_ps 80.0
if {[info exists ::env(SKEW_LIMIT_PS)] && $::env(SKEW_LIMIT_PS) ne ""} {
  set limit_ps $::env(SKEW_LIMIT_PS)
}
# Above this many register clock pins on one net, the clock is taken to have no tree
set leaf_fanout_limit 200
set failures 0

proc result {name failed detail} {
  global failures
  if {$failed} {
    incr failures
    puts "FAIL $name: $detail"
  } else {
    puts "PASS $name: $detail"
  }
}

# Anything missing ends the check at once, as a failure
proc stop {name detail} {
  global failures
  result $name 1 $detail
  puts "check_skew: $failures failed"
  exit 1
}

proc variable_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Corners: slow on the SS Liberty, fast on the FF Liberty
set corners {slow fast}
set corner_flavour {slow _SS_ fast _FF_}
if {![info exists ::env(CORNERS)] || [lsort $::env(CORNERS)] ne [lsort $corners]} {
  stop corners "the flow must define exactly the corners $corners"
}
foreach corner $corners {
  set variable "[string toupper $corner]_LIB_FILES"
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    stop corners "$variable is empty"
  }
  foreach library $::env($variable) {
    if {![file exists $library]} {
      stop corners "$corner: $library is missing"
    }
    set name [file tail $library]
    if {[string match asap7sc7p5t_* $name] && ![string match "*[dict get $corner_flavour $corner]*" $name]} {
      stop corners "$corner: $name is not a [string trim [dict get $corner_flavour $corner] _] library"
    }
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

set database $::env(CHECK_ODB)
if {[file pathtype $database] ne "absolute"} {
  set database [file join $::env(RESULTS_DIR) $database]
}
if {![file exists $database]} {
  stop database "$database is missing"
}
read_db $database
set block [ord::get_db_block]
puts "database: $database"

# Functional constraints, with the tree's own delays
set sdc [variable_or SKEW_SDC [file join $::env(WOODLARK_ROOT) constraints woodlark_iob_func.sdc]]
if {![file exists $sdc]} {
  stop constraints "$sdc is missing"
}
read_sdc $sdc
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  stop constraints "$sdc defines no clock $clock_name"
}
set_propagated_clock [all_clocks]
puts "constraints: $sdc"

# Parasitics: a SPEF when given, else extraction of the routed database. A placement
# estimate is used only when asked for, and every figure is then marked as one.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set spef [variable_or CHECK_SPEF ""]
set parasitics [variable_or SKEW_PARASITICS [expr {$spef ne "" ? "spef" : "extract"}]]
set estimate 0
switch $parasitics {
  spef {
    if {$spef eq ""} {
      stop parasitics "SKEW_PARASITICS is spef but CHECK_SPEF is not set"
    }
    foreach corner $corners {
      set file [expr {[file isdirectory $spef] ? [file join $spef $corner.spef] : $spef}]
      if {![file exists $file]} {
        stop parasitics "$corner: $file is missing"
      }
      read_spef -corner $corner $file
      puts "parasitics, $corner: $file"
    }
  }
  extract {
    if {$routed_nets == 0} {
      stop parasitics "the database holds no detailed routing to extract; give CHECK_SPEF, or SKEW_PARASITICS=estimate for a placement estimate"
    }
    if {![info exists ::env(RCX_RULES)] || ![file exists $::env(RCX_RULES)]} {
      stop parasitics "no OpenRCX rules (RCX_RULES)"
    }
    set work [variable_or CHECK_DIR ""]
    if {$work eq ""} {
      stop parasitics "CHECK_DIR is not set, so there is nowhere to write the extracted SPEF"
    }
    file mkdir $work
    # The extractor leaves a capacitance table in the working folder, so it runs in the scratch one
    cd $work
    set file [file join $work [file rootname [file tail $database]]_skew.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $file
    # The kit has one set of extraction rules, so both corners read the same SPEF
    foreach corner $corners {
      read_spef -corner $corner $file
    }
    puts "parasitics, both corners: extracted by OpenRCX from $routed_nets routed nets ($file)"
  }
  estimate {
    set estimate 1
    source [variable_or LAYER_PARASITICS_FILE [file join $::env(PLATFORM_DIR) setRC.tcl]]
    estimate_parasitics -placement
    puts "parasitics, both corners: ESTIMATE from placement, no extraction"
  }
  default {
    stop parasitics "SKEW_PARASITICS must be spef, extract or estimate, not $parasitics"
  }
}
set tag [expr {$estimate ? " (placement estimate)" : ""}]

# Tree sinks: register and SRAM clock pins that clk reaches, without the clock gates
set clock [sta::find_clock $clock_name]
set sinks {}
foreach edge {rise fall} {
  foreach pin [all_registers -clock_pins -${edge}_clock $clock_name] {
    if {![string match ICG* [[[$pin instance] cell] name]]} {
      lappend sinks [list $pin $edge]
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
if {[llength $sinks] == 0} {
  stop sinks "$clock_name reaches no register"
}

set sram_sinks {}
foreach sink $sinks {
  set inst [[lindex $sink 0] instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend sram_sinks [[sta::sta_to_db_inst $inst] getName]
  }
}
set srams 0
set sram_missing {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
    if {[$inst getName] ni $sram_sinks} {
      lappend sram_missing [$inst getName]/clk
    }
  }
}
result sram_pins [expr {[llength $sram_missing] > 0 || $srams == 0}] \
  [format "%d of %d SRAM clock pins on %s%s" [expr {$srams - [llength $sram_missing]}] $srams $clock_name \
    [expr {[llength $sram_missing] ? " (missing: [lrange $sram_missing 0 3])" : ""}]]

set per_net [dict create]
foreach sink $sinks {
  dict incr per_net [get_full_name [[lindex $sink 0] net]]
}
set widest 0
set widest_net ""
dict for {net count} $per_net {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
result clock_tree [expr {$widest > $leaf_fanout_limit}] \
  [format "%d sinks on %d leaf nets, at most %d on one (%s), %d clock gates not counted" \
    [llength $sinks] [dict size $per_net] $widest $widest_net $gates]

# Every net of the clk tree must carry parasitics at both corners, because a net that a SPEF
# or a partial routing leaves out is timed as if it had no wire. Placement estimates are
# not annotations, so they are not counted here.
if {!$estimate} {
  set tree_nets [dict create]
  foreach net [sta::find_clk_nets $clock] {
    dict set tree_nets $net 1
  }
  set drivers 0
  set bare {}
  foreach net [get_nets *] {
    if {![dict exists $tree_nets [sta::sta_to_db_net $net]]} {
      continue
    }
    foreach driver [sta::net_driver_pins $net] {
      incr drivers
      set missing_at {}
      foreach corner $corners {
        if {![sta::parasitics_annotated $driver [sta::find_scene $corner]]} {
          lappend missing_at $corner
        }
      }
      if {[llength $missing_at]} {
        lappend bare "[get_full_name $net] ([join $missing_at {, }])"
      }
    }
  }
  result tree_parasitics [expr {$drivers == 0 || [llength $bare] > 0}] \
    [format "%d of %d tree nets without parasitics%s" [llength $bare] $drivers \
      [expr {[llength $bare] ? " (first: [lrange $bare 0 2])" : ""}]]
}

# Latency: late arrival of the active edge at each sink, from the clock's source edge. It
# carries the constraints' 5% late derate, so the skew is 5% above the nominal tree's.
# The path tag names the corner, the clock and its edge, as in "12 slow ^max clk ^ (clock prop) ...".
sta::find_timing
set latencies [dict create]
set unparsed 0
foreach sink $sinks {
  lassign $sink pin edge
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner name source_edge kind]} {
        if {!$unparsed} {
          set first_unparsed "[get_full_name $pin]: [$path tag]"
        }
        incr unparsed
        continue
      }
      if {$name ne $clock_name || $source_edge ne $mark} {
        continue
      }
      if {$kind ne "prop"} {
        stop latency "[get_full_name $pin] sees an ideal clock"
      }
      set latency [expr {1e12 * ([$path arrival] - [$clock time $edge])}]
      set key [list $corner [get_full_name $pin]]
      if {![dict exists $latencies {*}$key] || $latency > [dict get $latencies {*}$key]} {
        dict set latencies {*}$key $latency
      }
    }
    $paths finish
  }
}
if {$unparsed} {
  stop latency "$unparsed clock path tags in an unknown form, first $first_unparsed"
}

# Skew at each corner, with OpenSTA's own report beside it
foreach corner $corners {
  if {![dict exists $latencies $corner]} {
    stop latency "no latency at the $corner corner"
  }
  set times [dict get $latencies $corner]
  set missing [expr {[llength $sinks] - [dict size $times]}]
  set earliest ""
  set latest ""
  set sum 0.0
  dict for {pin latency} $times {
    if {$earliest eq "" || $latency < [dict get $times $earliest]} {
      set earliest $pin
    }
    if {$latest eq "" || $latency > [dict get $times $latest]} {
      set latest $pin
    }
    set sum [expr {$sum + $latency}]
  }
  set low [dict get $times $earliest]
  set high [dict get $times $latest]
  set skew [expr {$high - $low}]
  set mean [expr {$sum / [dict size $times]}]
  puts [format "%s: %d pins, late latency min %.1f ps, max %.1f ps, skew %.1f ps, mean %.1f ps%s" \
    $corner [dict size $times] $low $high $skew $mean $tag]
  puts [format "  earliest %.1f ps %s" $low $earliest]
  puts [format "  latest   %.1f ps %s" $high $latest]

  # report_clock_skew pairs launch and capture pins of real paths, clock gates included,
  # and adds the setup uncertainty, so it is printed for comparison and not judged
  sta::with_output_to_variable report [list report_clock_skew -setup -scenes $corner -digits 1]
  set reported ""
  set in_clock 0
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set in_clock [expr {$name eq $clock_name}]
    } elseif {$in_clock && [regexp {^\s*(-?[0-9.]+) setup skew} $line -> reported]} {
      break
    }
  }
  if {$reported eq ""} {
    stop report_clock_skew "$corner: no setup skew for $clock_name in its report"
  }
  puts "  report_clock_skew -setup: $reported ps (uncertainty and clock gates included)"

  result skew_$corner [expr {$missing > 0 || $skew > $limit_ps}] \
    [format "%.1f ps against %.0f ps%s%s" $skew $limit_ps $tag \
      [expr {$missing ? ", $missing pins without a latency" : ""}]]
}

puts "check_skew: $failures failed"
if {$failures > 0} {
  exit 1
}
