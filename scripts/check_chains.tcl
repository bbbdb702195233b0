# Scan chains of a database, traced from the scan ports and held to the rules of the specification
# ("Clock tree and scan")

set chain_count 16
set chains_per_clock {clk 15 hclk 1}
set balance_flops 1

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set chain_list [expr {[info exists ::env(CHAIN_LIST)] ? $::env(CHAIN_LIST) : ""}]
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

proc first_names {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "..."
  }
  return [join $shown ", "]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Chain loads of a net: SI pins and scan_out ports reached through buffers and
# inverters, each as {kind object inversions buffers}. Functional loads, and
# the functional output ports that some flops drive, are left out.
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions buffers
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inversions $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions $buffers]
        continue
      }
      set stage_inversions -1
      if {[is_buffer $master] && $pin eq "A"} {
        set stage_inversions 0
      } elseif {[is_inverter $master] && $pin eq "A"} {
        set stage_inversions 1
      }
      if {$stage_inversions < 0} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inversions + $stage_inversions}] [expr {$buffers + 1}]]
      }
    }
  }
  return $found
}

# Source of a net through buffers, inverters and, for clocks, clock gates:
# the port name, with a leading "~" when the path inverts
set source_cache [dict create]
proc net_source {net through_gates} {
  global source_cache
  set key "$through_gates [$net getName]"
  if {[dict exists $source_cache $key]} {
    return [dict get $source_cache $key]
  }
  set inversions 0
  set source ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set source "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[is_buffer $master]} {
      set input [$inst findITerm A]
    } elseif {[is_inverter $master]} {
      set input [$inst findITerm A]
      incr inversions
    } else {
      set source "[$inst getName] ($master)"
      break
    }
    if {[$input getNet] eq "NULL"} {
      set source "unconnected input of [$inst getName]"
      break
    }
    set net [$input getNet]
  }
  if {$source eq ""} {
    set source "no port within 64 stages"
  }
  if {$inversions % 2} {
    set source "~$source"
  }
  dict set source_cache $key $source
  return $source
}

# Trace every chain from scan_in to scan_out
set chains [dict create]
set visited [dict create]
set broken_ends {}
set forks {}
set revisits {}
for {set index 0} {$index < $chain_count} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_name "scan_out\[$index\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    lappend broken_ends "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$in_port getNet]
  set flops {}
  set inverters 0
  set buffers 0
  set complete 0
  while {1} {
    if {$net eq "NULL"} {
      lappend broken_ends "chain $index stops at an unconnected pin after [llength $flops] flops"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      lappend broken_ends "chain $index stops at net [$net getName] after [llength $flops] flops"
      break
    }
    if {[llength $loads] > 1} {
      set targets [lmap load $loads {[lindex $load 1] getName}]
      lappend forks "chain $index forks at net [$net getName] into [first_names $targets]"
      break
    }
    lassign [lindex $loads 0] kind object inversions stages
    incr inverters $inversions
    incr buffers [expr {$stages - $inversions}]
    if {$kind eq "port"} {
      if {[$object getName] ne $out_name} {
        lappend broken_ends "chain $index ends at [$object getName], not $out_name"
      } else {
        set complete 1
      }
      break
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      lappend revisits "chain $index reaches $name again (first in chain [dict get $visited $name])"
      break
    }
    dict set visited $name $index
    lappend flops $name
    set net [[$object findITerm QN] getNet]
  }
  if {$complete && ![llength $flops]} {
    lappend broken_ends "chain $index holds no flop"
    set complete 0
  }
  if {$complete} {
    dict set chains $index [dict create flops $flops inverters $inverters buffers $buffers]
  }
}

result chain_ends [llength $broken_ends] [expr {[llength $broken_ends] ? [first_names $broken_ends] :
  "$chain_count chains run from scan_in to scan_out of the same index"}]
result chain_forks [llength $forks] [expr {[llength $forks] ? [first_names $forks] : "no chain net feeds two scan loads"}]
result chain_revisits [llength $revisits] [expr {[llength $revisits] ? [first_names $revisits] : "no flop is visited twice"}]

# Scan flops outside every chain, and scan enables
set scan_flops 0
set unchained {}
set enable_faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set enable ""
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} {
      lappend unchained [$inst getName]
    }
    set enable [$inst findITerm SE]
  } elseif {[string match ICG* $master]} {
    set enable [$inst findITerm SE]
  }
  if {$enable eq ""} {
    continue
  }
  set source [expr {[$enable getNet] eq "NULL" ? "nothing" : [net_source [$enable getNet] 0]}]
  if {$source ne "scan_en"} {
    lappend enable_faults "[$inst getName]/SE from $source"
  }
}
result unchained_flops [expr {[llength $unchained] || !$scan_flops}] \
  "[llength $unchained] of $scan_flops scan flops in no chain[expr {[llength $unchained] ? ": [first_names $unchained]" : ""}]"
result scan_enable [llength $enable_faults] [expr {[llength $enable_faults] ?
  "[llength $enable_faults] SE pins not driven from scan_en: [first_names $enable_faults]" :
  "every SE pin of the scan flops and clock gates comes from scan_en"}]

# Clocks: every flop of a chain on one clock port, and the chains shared out as specified
set clock_faults {}
set clock_chains [dict create]
dict for {index chain} $chains {
  set roots [dict create]
  foreach name [dict get $chain flops] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set root [expr {[$clock_pin getNet] eq "NULL" ? "nothing" : [net_source [$clock_pin getNet] 1]}]
    dict lappend roots $root $name
  }
  if {[dict size $roots] != 1} {
    set mix [lmap {root names} $roots {format "%d on %s" [llength $names] $root}]
    lappend clock_faults "chain $index mixes clocks: [join $mix {, }]"
    dict set chain clock mixed
  } else {
    set root [lindex [dict keys $roots] 0]
    if {$root ni {clk hclk}} {
      lappend clock_faults "chain $index is clocked from $root"
    }
    dict set chain clock $root
    dict lappend clock_chains $root $index
  }
  dict set chains $index $chain
}
if {![llength $clock_faults] && [dict size $chains] == $chain_count} {
  dict for {clock wanted} $chains_per_clock {
    set found [expr {[dict exists $clock_chains $clock] ? [llength [dict get $clock_chains $clock]] : 0}]
    if {$found != $wanted} {
      lappend clock_faults "$found chains on $clock, $wanted specified"
    }
  }
}
set clock_counts [lmap {clock indices} $clock_chains {format "%d on %s" [llength $indices] $clock}]
result chain_clocks [llength $clock_faults] [expr {[llength $clock_faults] ? [first_names $clock_faults] :
  "no chain mixes clocks, [join $clock_counts {, }]"}]

# Chains of one clock balanced to within one flop
set balance_detail {}
set balance_failed 0
dict for {clock indices} $clock_chains {
  set lengths {}
  foreach index $indices {
    lappend lengths [llength [dict get $chains $index flops]]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > $balance_flops} {
    set balance_failed 1
  }
  lappend balance_detail "$clock $shortest to $longest flops"
}
result chain_balance $balance_failed "[join $balance_detail {, }], at most $balance_flops apart"

# Synchronizers: a first stage is followed by its own second stage and never ends a chain
set sync_faults {}
set sync_pairs 0
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set last [expr {[llength $flops] - 1}]
  for {set position 0} {$position <= $last} {incr position} {
    set name [lindex $flops $position]
    if {![string match *_sync.stage1* $name]} {
      continue
    }
    if {$position == $last} {
      lappend sync_faults "chain $index ends on $name"
      continue
    }
    regsub {_sync\.stage1} $name {_sync.stage2} second
    if {[lindex $flops $position+1] ne $second} {
      lappend sync_faults "$name is followed by [lindex $flops $position+1]"
    } else {
      incr sync_pairs
    }
  }
}
result sync_stages [llength $sync_faults] [expr {[llength $sync_faults] ? [first_names $sync_faults] :
  "$sync_pairs first stages, each followed by its own second stage"}]

# Chain summary, and the chain list for the shift simulation
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set inversions [expr {[llength $flops] + [dict get $chain inverters]}]
  dict set chains $index inversions $inversions
  puts [format "chain %2d: %-4s %5d flops, %d inverters, %d buffers, polarity %s, first %s, last %s" \
    $index [dict get $chain clock] [llength $flops] [dict get $chain inverters] \
    [dict get $chain buffers] [expr {$inversions % 2 ? "odd" : "even"}] [lindex $flops 0] [lindex $flops end]]
}

# The list is written only when every chain could be traced, so that the simulation never
# runs on part of the design
if {$chain_list ne ""} {
  file delete $chain_list
  if {[dict size $chains] == $chain_count} {
    set channel [open $chain_list w]
    puts $channel "# Scan chains of [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [$block getName]}], written by scripts/check_chains.tcl"
    dict for {index chain} $chains {
      set flops [dict get $chain flops]
      puts $channel [format "chain %d clock %s length %d inversions %d" $index \
        [dict get $chain clock] [llength $flops] [dict get $chain inversions]]
      foreach name $flops {
        puts $channel "  $name"
      }
    }
    close $channel
    puts "chain list: $chain_list"
  } else {
    puts "chain list: not written, [expr {$chain_count - [dict size $chains]}] chains could not be traced"
  }
}

puts "check_chains: $failures failed"
if {$failures > 0} {
  exit 1
}
