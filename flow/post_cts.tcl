# Clock tree hook, after: SRAM clocks on the register tree, port budgets from the tree, repair

set post_cts_block [ord::get_db_block]

proc post_cts_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc post_cts_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets below a root, through the tree's buffers: nets that clock at least one register
proc post_cts_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAMs on the register tree
#
# The register leaves near the north row all sit behind clock gates, so the nearest free leaf
# buffer can be 80 um from an SRAM, and a pin hung on that leaf came 220 ps late. Each SRAM
# therefore gets a buffer of its own, of the leaf buffers' master, fed from the net that drives
# the nearest leaf buffer. It then sits one buffer below that net, as the leaf's registers do.
# The buffer stands beside that leaf buffer, not at the SRAM: placed at the SRAM in pass3-160, it
# drew the parent net up to 80 um out, and the north SRAMs were clocked 80 ps after the mean of
# the flops (121 ps of slew on the parent). Its own net, one pin on a strong buffer, takes the
# distance instead.
set post_cts_index 0
foreach entry $::woodlark_sram_clocks {
  lassign $entry name root_name
  set inst [$post_cts_block findInst $name]
  set pin [$inst findITerm clk]
  set root [$post_cts_block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 973 "post_cts: clock net $root_name of $name is gone"
  }
  lassign [post_cts_center [$pin getBBox]] px py
  set best "NULL"
  set best_distance 0
  foreach leaf [post_cts_leaves $root] {
    set driver [post_cts_driver $leaf]
    if {$driver eq "NULL" || [$leaf getName] eq $root_name} {
      continue
    }
    lassign [post_cts_center [$driver getBBox]] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 974 "post_cts: no register leaf below $root_name for $name"
  }
  set leaf_buffer [[post_cts_driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $post_cts_block [$leaf_buffer getMaster] "sram_clkbuf_$post_cts_index"]
  set net [odb::dbNet_create $post_cts_block "sram_clknet_$post_cts_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set width [[$leaf_buffer getMaster] getWidth]
  lassign [$leaf_buffer getLocation] lx ly
  $buffer setLocation [expr {$lx + $width}] $ly
  $buffer setPlacementStatus PLACED
  utl::info FLW 975 "post_cts: $name clocked by sram_clkbuf_$post_cts_index ([[$leaf_buffer getMaster] getName]) from [$parent getName], beside leaf [$best getName] [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr post_cts_index
}
global_connect

# Clock buffers off the M7 channels
#
# No supply stack may pass an M7 channel, so a rail runs 17 um between stacks
# across each channel. In pass6-160 the worst drop of each net was a BUFx24
# leaf buffer in a channel column, 6.7 mV of it (VDD) on the rails alone.
# Each buffer of the tree that stands within 3.5 um of a channel moves
# sideways to that distance from the nearer channel edge, which centres a
# BUFx24 between the VDD and the VSS stack column beside the channel.
# Detailed placement below makes room. At 0.5 um from the edge the buffers
# sat 5.4 um from the stacks of one net, and the north-east channel column
# read 19.8 mV (VSS) in the estimate on a copy of pass6-160.
set post_cts_channels {}
foreach obstruction [$post_cts_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend post_cts_channels [list [$box xMin] [$box xMax]]
  }
}
set post_cts_clearance [ord::microns_to_dbu 3.5]
set post_cts_row [lindex [$post_cts_block getRows] 0]
set post_cts_site [$post_cts_row getSpacing]
set post_cts_row_x [lindex [$post_cts_row getOrigin] 0]
set post_cts_moved 0
foreach inst [$post_cts_block getInsts] {
  set out [$inst findITerm Y]
  set in [$inst findITerm A]
  if {$out eq "NULL" || $in eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  # A buffer that drives a clock net, or one of the tree's dummy loads (clkload*): a clock net
  # on its input and nothing on its output. Pass8-160's worst VSS node was the dummy load
  # clkload47, a BUFx24 left in the north-east channel column (189.9, 273.2 um).
  if {[$out getNet] ne "NULL"} {
    if {[[$out getNet] getSigType] ne "CLOCK"} {
      continue
    }
  } elseif {[$in getNet] eq "NULL" || [[$in getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $post_cts_channels {
    lassign $channel channel_x1 channel_x2
    if {[$box xMax] <= $channel_x1 - $post_cts_clearance || [$box xMin] >= $channel_x2 + $post_cts_clearance} {
      continue
    }
    set west [expr {$channel_x1 - $post_cts_clearance - [$box getDX]}]
    set east [expr {$channel_x2 + $post_cts_clearance}]
    set x [expr {[$box xMin] - $west < $east - [$box xMin] ? $west : $east}]
    set x [expr {$post_cts_row_x + int(ceil(double($x - $post_cts_row_x) / $post_cts_site)) * $post_cts_site}]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [$box xMin]}] $origin_y
    incr post_cts_moved
    break
  }
}
utl::info FLW 976 "post_cts: $post_cts_moved clock buffers moved off the M7 channels"

# The north-west strip's row blockages back (taken off in flow/pre_cts.tcl), before the
# legalization below
foreach box $::woodlark_strip_blockages {
  odb::dbBlockage_create $post_cts_block {*}$box
}
utl::info FLW 978 "post_cts: [llength $::woodlark_strip_blockages] row blockages of the north-west strip restored"

# Constraints again, with the tree built
set ::clock_tree_built 1
source $::env(WOODLARK_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
source $::env(WOODLARK_FLOW)/clock_balance.tcl

# Slew and capacitance first: the flow repairs them only in placement, and cells have moved since.
# scan_en reached the SE pins with up to 0.447 ns at sign-off in pass3-160.
repair_design_helper
repair_timing_helper

set post_cts_result [catch { detailed_placement } post_cts_message]
if {$post_cts_result != 0} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
  error "Detailed placement failed after the clock tree repair: $post_cts_message"
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# A second round for what legalization undid. Pass2-160 left hold at -22 ps after the first one,
# and the flow repairs nothing after global route (SKIP_INCREMENTAL_REPAIR in the configuration).
if {[sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0} {
  repair_timing_helper
  set post_cts_result [catch { detailed_placement } post_cts_message]
  if {$post_cts_result != 0} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
    error "Detailed placement failed after the second clock tree repair: $post_cts_message"
  }
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
