# Scan chain stitching by placement (odb), after global placement
#
# The scan flops from scripts/scan_swap.tcl take their SI from shared tie cells. This script links
# them into 16 chains, scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]:
# - a chain never mixes clocks: every flop's clock is traced back through buffers, inverters and
#   clock gates to the port clk or hclk, and the chains are shared out between the two clocks by
#   flop count, with at least one for each clock that has scan flops;
# - a synchronizer's first stage is always followed in its chain by its own second stage, so that
#   the first stage's output reaches no other flop and no port;
# - each clock's flops are cut into vertical strips of equal count (a synchronizer pair counts
#   two), one a chain, and each strip is walked north along its west half and back south along
#   its east half, in bands of SCAN_BAND_UM, so that both ends of a chain lie near the scan pins
#   on the south edge.
# SDFH has only QN, so every link inverts; the scan shift simulation accounts for it.
# The script stops with an error on anything it cannot place in a chain.

set stitch_block [ord::get_db_block]
set stitch_chains 16
set stitch_band_um [expr {[info exists ::env(SCAN_BAND_UM)] ? $::env(SCAN_BAND_UM) : 4.32}]

proc scan_stitch_error {id message} {
  utl::error FLW $id "scan_stitch: $message"
}

# The port that a clock net comes from, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Removes a cell left without loads and, behind it, the buffers and tie cells that only fed it.
# Only tie cells and buffers may be removed this way.
proc scan_remove_constant {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF|HB)} $master]} {
    scan_stitch_error 925 "constant driver [$inst getName] is a $master"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {!$loads && ![llength [$net getBTerms]] && $driver ne "NULL"} {
      scan_remove_constant $driver
    }
  }
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A strip's walk: north along the west half, south along the east half, each in bands that are
# crossed east and west in turn. Items are {name x y}.
proc scan_walk {items band} {
  set items [lsort -real -index 1 $items]
  set half [expr {[llength $items] / 2}]
  set west [lrange $items 0 [expr {$half - 1}]]
  set east [lrange $items $half end]
  set order {}
  foreach side [list $west $east] direction {north south} {
    set bands [dict create]
    foreach item $side {
      dict lappend bands [expr {int(floor([lindex $item 2] / $band))}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Scan flops and their clocks
set stitch_flops [dict create]
foreach inst [$stitch_block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    scan_stitch_error 911 "[$inst getName] has no clock"
  }
  set root [scan_clock_root $clock_net]
  if {$root ni {clk hclk}} {
    scan_stitch_error 912 "[$inst getName] is clocked from '$root', not clk or hclk"
  }
  dict lappend stitch_flops $root [$inst getName]
}
if {![dict size $stitch_flops]} {
  scan_stitch_error 913 "no scan flops"
}

# Synchronizer pairs: the second stage rides behind the first and is not placed on its own
set stitch_follower [dict create]
set stitch_followers [dict create]
foreach clock [dict keys $stitch_flops] {
  foreach name [dict get $stitch_flops $clock] {
    if {[regsub {_sync\.stage1} $name {_sync.stage2} second] && $second ne $name} {
      set second_inst [$stitch_block findInst $second]
      if {$second_inst eq "NULL"} {
        scan_stitch_error 914 "no second stage $second for $name"
      }
      dict set stitch_follower $name $second
      dict set stitch_followers $second 1
    }
  }
}

# Chains per clock, by flop count
set stitch_total 0
dict for {clock names} $stitch_flops {
  incr stitch_total [llength $names]
}
set stitch_share [dict create]
set stitch_given 0
foreach clock [lsort [dict keys $stitch_flops]] {
  set count [llength [dict get $stitch_flops $clock]]
  dict set stitch_share $clock [expr {max(1, int(round(double($stitch_chains) * $count / $stitch_total)))}]
  incr stitch_given [dict get $stitch_share $clock]
}
# Rounding: the largest clock takes up the difference
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {c n} $stitch_flops {list $c [llength $n]}]]] 0]
dict incr stitch_share $largest [expr {$stitch_chains - $stitch_given}]

# Orders: strips of equal count west to east, clk first
set stitch_orders {}
foreach clock {clk hclk} {
  if {![dict exists $stitch_flops $clock]} {
    continue
  }
  set items {}
  foreach name [dict get $stitch_flops $clock] {
    if {[dict exists $stitch_followers $name]} {
      continue
    }
    lassign [scan_location [$stitch_block findInst $name]] x y
    lappend items [list $name $x $y]
  }
  set items [lsort -real -index 1 $items]
  set strips [dict get $stitch_share $clock]
  set count [llength $items]

  # Strips are filled to equal flop counts, a synchronizer pair weighing two. A pair that would
  # overfill a strip is carried into the next one, and a single flop takes its place.
  set total 0
  foreach item $items {
    incr total [expr {[dict exists $stitch_follower [lindex $item 0]] ? 2 : 1}]
  }
  set position 0
  set carry {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set target [expr {$total / $strips + ($strip < $total % $strips ? 1 : 0)}]
    set group {}
    set size 0
    set waiting $carry
    set carry {}
    while {$size < $target && ([llength $waiting] || $position < $count)} {
      if {[llength $waiting]} {
        set item [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
      } else {
        set item [lindex $items $position]
        incr position
      }
      set weight [expr {[dict exists $stitch_follower [lindex $item 0]] ? 2 : 1}]
      if {$size + $weight <= $target} {
        lappend group $item
        incr size $weight
      } else {
        lappend carry $item
      }
    }
    set carry [concat $carry $waiting]
    if {$size != $target} {
      scan_stitch_error 915 "chain $strip of $clock holds $size flops, $target wanted"
    }

    set order {}
    foreach name [scan_walk $group $stitch_band_um] {
      lappend order $name
      if {[dict exists $stitch_follower $name]} {
        lappend order [dict get $stitch_follower $name]
      }
    }
    lappend stitch_orders [list $clock $order]
  }
  if {[llength $carry] || $position < $count} {
    scan_stitch_error 926 "[expr {[llength $carry] + $count - $position}] flops of $clock left out of the chains"
  }
}
if {[llength $stitch_orders] != $stitch_chains} {
  scan_stitch_error 916 "[llength $stitch_orders] chains made, $stitch_chains wanted"
}

# Wiring
set stitch_ties [dict create]
set chain 0
foreach entry $stitch_orders {
  lassign $entry clock order
  set in_port [$stitch_block findBTerm "scan_in\[$chain\]"]
  set out_port [$stitch_block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    scan_stitch_error 917 "scan_in or scan_out \[$chain\] not found"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $stitch_block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }

  set previous $in_net
  foreach name $order {
    set inst [$stitch_block findInst $name]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      dict set stitch_ties [$old getName] 1
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      scan_stitch_error 918 "$name/QN is unconnected"
    }
  }

  # The last QN joins the output port's net, whose constant driver goes
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $stitch_block "scan_out\[$chain\]"]
    $out_port connect $out_net
  }
  if {[llength [$out_net getBTerms]] != 1} {
    scan_stitch_error 919 "scan_out\[$chain\] shares its net with other ports"
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      scan_stitch_error 920 "scan_out\[$chain\] has a load: [[$iterm getInst] getName]"
    }
    $iterm disconnect
    scan_remove_constant [$iterm getInst]
  }
  foreach iterm [$previous getITerms] {
    $iterm disconnect
    $iterm connect $out_net
  }
  if {[llength [$previous getBTerms]]} {
    scan_stitch_error 921 "[lindex $order end]/QN already drives a port"
  }
  odb::dbNet_destroy $previous

  utl::info FLW 922 "scan_stitch: chain $chain on $clock, [llength $order] flops"
  incr chain
}

# The shared tie cells of the swap are now unused
dict for {name unused} $stitch_ties {
  set net [$stitch_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    scan_stitch_error 923 "tie net $name still has $loads loads"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

utl::info FLW 924 "scan_stitch: $stitch_total flops in $chain chains"
