# Clock tree hook: clk balance after the tree, in four steps (gated branches, SRAM clock
# buffers, late branches, early leaves), each on placement estimates at the slow corner
#
# Early leaves: the tree builder left clk's register pins spread over 100 ps at SS in pass3-160
# (373.6 to 473.6 ps extracted, mean 431): the leaves nearest the root at the south pin came 40 to
# 60 ps early. Each leaf net whose latest pin is more than CLOCK_BALANCE_PS ahead of the mean gets
# one buffer of its driver's master between the driver and its pins, which delays the whole leaf
# by about one stage and leaves its slew as it was. Latencies are placement estimates at the slow
# corner, which see a narrower early tail than extraction does (40 ps below the mean on
# pass3-160's tree, 8 leaves over 30 ps), so the step is a small one. The flow's SDC must be
# loaded with propagated clocks.

proc clock_balance_latencies {clock_name corner} {
  set clock [sta::find_clock $clock_name]
  set times [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $clock_name] {
    if {[string match ICG* [[[$pin instance] cell] name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> path_corner name edge kind]} {
          continue
        }
        if {$path_corner ne $corner || $name ne $clock_name || $edge ne "^"} {
          continue
        }
        set latency [expr {1e12 * ([$path arrival] - [$clock time rise])}]
        set key [get_full_name $pin]
        if {![dict exists $times $key] || $latency > [dict get $times $key]} {
          dict set times $key [list $latency [get_full_name [$pin net]]]
        }
      }
      $paths finish
    }
  }
  return $times
}

proc clock_balance_summary {times} {
  set low ""
  set high ""
  set sum 0.0
  dict for {pin entry} $times {
    set latency [lindex $entry 0]
    if {$low eq "" || $latency < $low} { set low $latency }
    if {$high eq "" || $latency > $high} { set high $latency }
    set sum [expr {$sum + $latency}]
  }
  return [list $low $high [expr {$sum / max(1, [dict size $times])}]]
}

proc clock_balance {clock_name corner margin_ps} {
  set block [ord::get_db_block]
  sta::find_timing
  set times [clock_balance_latencies $clock_name $corner]
  if {![dict size $times]} {
    utl::error FLW 940 "clock_balance: no latency for $clock_name at $corner"
  }
  lassign [clock_balance_summary $times] low high mean
  utl::info FLW 941 [format "clock_balance: before, %d pins, %.1f to %.1f ps, mean %.1f ps" \
    [dict size $times] $low $high $mean]

  # Latest pin of each leaf net
  set leaves [dict create]
  dict for {pin entry} $times {
    lassign $entry latency net
    if {![dict exists $leaves $net] || $latency > [dict get $leaves $net]} {
      dict set leaves $net $latency
    }
  }
  set count 0
  dict for {net_name latest} $leaves {
    if {$latest >= $mean - $margin_ps} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 942 "clock_balance: leaf net $net_name not in the database"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -net $net_name -buffer_cell $master \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbal_$count -net_name clkbal_net_$count
    foreach name [list $net_name clkbal_net_$count] {
      set inserted [$block findNet $name]
      if {$inserted ne "NULL"} {
        $inserted setSigType CLOCK
      }
    }
    incr count
  }
  estimate_parasitics -placement
  sta::find_timing
  lassign [clock_balance_summary [clock_balance_latencies $clock_name $corner]] low high mean
  utl::info FLW 943 [format "clock_balance: %d leaves delayed by one stage; after, %.1f to %.1f ps, mean %.1f ps" \
    $count $low $high $mean]
}

# Late SRAMs: each SRAM clock buffer (sram_clkbuf_*) whose SRAM is clocked more than
# margin_ps after the mean of the registers is fed one level higher in the tree, from the
# net that drives its parent's driver, for up to three rounds. In pass5-160 the north-row SRAMs
# came 40 to 80 ps after the mean (513 ps extracted against 433), and on its tree one round
# took them 40 to 50 ps earlier at placement estimates.
proc clock_balance_pin_latency {pin_name clock_name corner} {
  set clock [sta::find_clock $clock_name]
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner name edge]} {
        continue
      }
      if {$path_corner ne $corner || $name ne $clock_name || $edge ne "^"} {
        continue
      }
      set latency [expr {1e12 * ([$path arrival] - [$clock time rise])}]
      if {$latest eq "" || $latency > $latest} {
        set latest $latency
      }
    }
    $paths finish
  }
  return $latest
}

proc clock_balance_srams {clock_name corner margin_ps rounds} {
  set block [ord::get_db_block]
  sta::find_timing
  lassign [clock_balance_summary [clock_balance_latencies $clock_name $corner]] low high mean
  set total 0
  set steps {}
  for {set round 0} {$round < $rounds} {incr round} {
    set moved [clock_balance_sram_round $block $clock_name $corner [expr {$mean + $margin_ps}]]
    lappend steps $moved
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
    sta::find_timing
    incr total $moved
  }
  utl::info FLW 988 [format "clock_balance: SRAM clock buffers fed higher %d times (rounds: %s), register mean %.1f ps" \
    $total [join $steps " "] $mean]
}

proc clock_balance_sram_round {block clock_name corner limit_ps} {
  set moved 0
  foreach buffer [$block getInsts] {
    if {![string match sram_clkbuf_* [$buffer getName]]} {
      continue
    }
    set net [[$buffer findITerm Y] getNet]
    set sram ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sram "[$iterm getInst]"
        set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$sram eq ""} {
      utl::error FLW 985 "clock_balance: [$buffer getName] drives no SRAM"
    }
    set latency [clock_balance_pin_latency $sram_pin $clock_name $corner]
    if {$latency eq ""} {
      utl::error FLW 986 "clock_balance: no latency at $sram_pin"
    }
    if {$latency <= $limit_ps} {
      continue
    }
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set driver "NULL"
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL"} {
      continue
    }
    $input disconnect
    $input connect $above
    utl::info FLW 987 [format "clock_balance: %s at %.1f ps (limit %.1f ps), %s now fed from %s" \
      [$sram getName] $latency $limit_ps [$buffer getName] [$above getName]]
    incr moved
  }
  return $moved
}

# Gated branches: the tree builder balances the branch behind each clock gate only coarsely
# against the free tree. In pass6-160 the seven branches behind the TLP receive, header decode,
# write aligner, write buffer and write table gates came 18 to 28 ps before the register mean
# (extracted, SS; 14 to 24 ps at placement estimates), and they held every clk pin more than
# 35 ps early. A branch whose mean is more than margin_ps ahead of the register mean gets one
# buffer of its root buffer's master between the gate and that root buffer, which delays the
# whole branch by one stage.
proc clock_balance_branch_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets {*}[clock_balance_branch_nets $out]
      }
    }
  }
  return $nets
}

proc clock_balance_gates {clock_name corner margin_ps rounds} {
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::find_timing
    set times [clock_balance_latencies $clock_name $corner]
    lassign [clock_balance_summary $times] low high mean
    set by_net [dict create]
    dict for {pin entry} $times {
      dict lappend by_net [lindex $entry 1] [lindex $entry 0]
    }
    set moved 0
    foreach gate [$block getInsts] {
      if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set output [[$gate findITerm GCLK] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set latencies {}
      foreach name [clock_balance_branch_nets $output] {
        if {[dict exists $by_net $name]} {
          lappend latencies {*}[dict get $by_net $name]
        }
      }
      if {![llength $latencies]} {
        continue
      }
      set branch_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      if {$branch_mean >= $mean - $margin_ps} {
        continue
      }
      set root "NULL"
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set root [$iterm getInst]
        }
      }
      if {$root eq "NULL"} {
        continue
      }
      lassign [$root getLocation] x y
      insert_buffer -net [$output getName] -buffer_cell [[$root getMaster] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkgate_delay_$count -net_name clkgate_delaynet_$count
      foreach name [list [$output getName] clkgate_delaynet_$count] {
        set inserted [$block findNet $name]
        if {$inserted ne "NULL"} {
          $inserted setSigType CLOCK
        }
      }
      utl::info FLW 976 [format "clock_balance: branch of %s, %d pins at mean %.1f ps (registers %.1f ps), delayed by clkgate_delay_%d" \
        [$gate getName] [llength $latencies] $branch_mean $mean $count]
      incr count
      incr moved
    }
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
  utl::info FLW 977 "clock_balance: $count gated branches delayed by one stage"
}

# Late branches: a buffer of the tree whose register pins are on average more than margin_ps
# after the register mean is fed one level higher, from the net that drives its parent buffer, as
# the SRAM clock buffers are, unless its earliest pin would then come more than margin_ps before
# the mean. The gain is the parent's stage, from input to input. The tree is walked from the root
# down and a branch that qualifies is not entered. Each net takes one moved branch, the latest:
# on pass6-160's tree six branches moved onto one net cut the slow corner's skew but added 9 ps
# to the fast corner's, since the extra load slowed everything else on that net. SRAM clock
# buffers are left to their own step.
proc clock_balance_late_candidates {net by_net mean_ps limit_ps clock_name corner} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set above "NULL"
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set above [[$driver findITerm A] getNet]
  }
  set candidates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [[$iterm getMTerm] getName] ne "A" || [string match sram_clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set latencies {}
    foreach name [clock_balance_branch_nets $output] {
      if {[dict exists $by_net $name]} {
        lappend latencies {*}[dict get $by_net $name]
      }
    }
    if {![llength $latencies]} {
      continue
    }
    set branch_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set branch_low [tcl::mathfunc::min {*}$latencies]
    set gain 0
    if {$above ne "NULL"} {
      set gain [expr {[clock_balance_pin_latency [$inst getName]/A $clock_name $corner]
                      - [clock_balance_pin_latency [$driver getName]/A $clock_name $corner]}]
    }
    if {$branch_mean > $limit_ps && $branch_low - $gain > 2 * $mean_ps - $limit_ps && $above ne "NULL"} {
      lappend candidates [list $branch_mean $iterm $above [llength $latencies] $branch_low $gain]
    } else {
      lappend candidates {*}[clock_balance_late_candidates $output $by_net $mean_ps $limit_ps $clock_name $corner]
    }
  }
  return $candidates
}

proc clock_balance_late_branches {clock_name corner margin_ps} {
  set block [ord::get_db_block]
  sta::find_timing
  set times [clock_balance_latencies $clock_name $corner]
  lassign [clock_balance_summary $times] low high mean
  set by_net [dict create]
  dict for {pin entry} $times {
    dict lappend by_net [lindex $entry 1] [lindex $entry 0]
  }
  set candidates {}
  foreach source [[sta::find_clock $clock_name] sources] {
    set port [$block findBTerm [get_full_name $source]]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    if {$net eq "NULL"} {
      utl::error FLW 978 "clock_balance: no net at the source of $clock_name"
    }
    lappend candidates {*}[clock_balance_late_candidates $net $by_net $mean [expr {$mean + $margin_ps}] $clock_name $corner]
  }
  set used [dict create]
  set moved 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate branch_mean iterm above pins branch_low gain
    if {[dict exists $used [$above getName]]} {
      continue
    }
    dict set used [$above getName] 1
    $iterm disconnect
    $iterm connect $above
    utl::info FLW 979 [format "clock_balance: branch of %s, %d pins at %.1f to mean %.1f ps (register mean %.1f ps), one level %.1f ps, now fed from %s" \
      [[$iterm getInst] getName] $pins $branch_low $branch_mean $mean $gain [$above getName]]
    incr moved
  }
  estimate_parasitics -placement
  utl::info FLW 980 "clock_balance: $moved of [llength $candidates] late branches fed one level higher"
}

set clock_balance_ps [expr {[info exists ::env(CLOCK_BALANCE_PS)] ? $::env(CLOCK_BALANCE_PS) : 25}]
set clock_balance_sram_ps [expr {[info exists ::env(CLOCK_BALANCE_SRAM_PS)] ? $::env(CLOCK_BALANCE_SRAM_PS) : 20}]
set clock_balance_gate_ps [expr {[info exists ::env(CLOCK_BALANCE_GATE_PS)] ? $::env(CLOCK_BALANCE_GATE_PS) : 12}]
set clock_balance_late_ps [expr {[info exists ::env(CLOCK_BALANCE_LATE_PS)] ? $::env(CLOCK_BALANCE_LATE_PS) : 15}]
clock_balance_gates clk slow $clock_balance_gate_ps 2
clock_balance_srams clk slow $clock_balance_sram_ps 3
clock_balance_late_branches clk slow $clock_balance_late_ps
clock_balance clk slow $clock_balance_ps
