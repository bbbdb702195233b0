# M8 joints between the SRAM row straps and the core's M8 mesh
#
# The row straps run at the SRAM pin pitch and the core straps at the rail
# pitch, so the two never line up and otherwise meet only through M9. Each run
# of macros gets an upright M8 bar at its ends, VDD at the west end and VSS at
# the east end, over the ends of the core straps of that net, and the row
# straps of that net are drawn out to it. The other net's M8 is cut back from
# the bar where it comes too close. M8 carries no signal wires, so this runs
# after detailed routing and touches nothing that the router made. An end
# where the bar would still come too close to other metal is left without one
# and named in a warning.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
proc um {value} { return [ord::microns_to_dbu $value] }

set strap_half [um 0.15]
set bar_width [um 0.4]
set spacing [um 0.08]
set overlap [um 0.1]
set reach [um [expr {$::env(MACRO_CHANNEL_UM) / 2}]]

# Macro spans along each pin row, as flow/post_pdn.tcl draws the row straps
set macros {}
set pin_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  set origin_y [lindex [$inst getOrigin] 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        dict set pin_rows [expr {$origin_y + ([$geometry yMin] + [$geometry yMax]) / 2}] [$net getName]
      }
    }
  }
}

# Ends of each span: {side edge} -> rows of the bar's net
set ends {}
dict for {center net_name} $pin_rows {
  set spans {}
  foreach macro [lsort -index 2 -integer $macros] {
    lassign $macro y1 y2 x1 x2
    if {$center < $y1 || $center > $y2} {
      continue
    }
    if {[llength $spans] && [lindex $spans end 1] + 3 * $reach >= $x1} {
      lset spans end 1 [expr {max([lindex $spans end 1], $x2)}]
    } else {
      lappend spans [list $x1 $x2]
    }
  }
  foreach span $spans {
    lassign $span x1 x2
    if {$net_name eq "VDD"} {
      dict lappend ends [list west $x1] $center
    } else {
      dict lappend ends [list east $x2] $center
    }
  }
}

# M8 shapes of both nets: {net x1 y1 x2 y2 box kind}, kind wire or via (the
# via's M8 pad), and for a via also the layer below it
proc m8_shapes {block m8} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $m8} {
            lappend shapes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box wire]
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set kind [expr {[$via getBottomLayer] eq $m8 ? "via" : "stack"}]
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m8} {
            lappend shapes [list $net_name [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] $box $kind]
          }
        }
      }
    }
  }
  return $shapes
}

proc touches {shape x1 y1 x2 y2} {
  lassign $shape net sx1 sy1 sx2 sy2
  expr {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2}
}

# Why a new shape of the net may not stand among the M8 around it, or an empty
# string. A shape drawn into the bar is checked by its part outside it.
proc clash {shape net others spacing bar} {
  lassign $shape x1 y1 x2 y2
  lassign $bar bar_x1 bar_y1 bar_x2 bar_y2
  if {$x1 < $bar_x1 && $x2 > $bar_x1 && $x2 <= $bar_x2} {
    set x2 $bar_x1
  } elseif {$x1 >= $bar_x1 && $x1 < $bar_x2 && $x2 > $bar_x2} {
    set x1 $bar_x2
  }
  foreach other $others {
    lassign $other other_net ox1 oy1 ox2 oy2
    set gap_x [expr {max($ox1 - $x2, $x1 - $ox2)}]
    set gap_y [expr {max($oy1 - $y2, $y1 - $oy2)}]
    if {$gap_x >= $spacing || $gap_y >= $spacing || ($other_net eq $net && $gap_x <= 0 && $gap_y <= 0)} {
      continue
    }
    return [format "%s M8 at (%.3f, %.3f) to (%.3f, %.3f)" $other_net [ord::dbu_to_microns $ox1] \
      [ord::dbu_to_microns $oy1] [ord::dbu_to_microns $ox2] [ord::dbu_to_microns $oy2]]
  }
  return ""
}

set swires [dict create]
foreach net_name {VDD VSS} {
  dict set swires $net_name [lindex [[$block findNet $net_name] getSWires] 0]
}

# Rows of one macro row only: the north and south rows share their end edges
set runs {}
dict for {end centers} $ends {
  set run {}
  foreach center [lsort -integer $centers] {
    if {[llength $run] && $center - [lindex $run end] > [um 2.0]} {
      lappend runs [list $end $run]
      set run {}
    }
    lappend run $center
  }
  lappend runs [list $end $run]
}

# Shapes within reach of one run end
proc near_shapes {shapes edge reach y1 y2} {
  set near {}
  foreach shape $shapes {
    if {[touches $shape [expr {$edge - 3 * $reach}] [expr {$y1 - [um 2.0]}] \
        [expr {$edge + 3 * $reach}] [expr {$y2 + [um 2.0]}]]} {
      lappend near $shape
    }
  }
  return $near
}

set all_shapes [m8_shapes $block $m8]
set bars 0
set drawn 0
set skipped 0
foreach entry $runs {
  lassign $entry end centers
  lassign $end side edge
  set net_name [expr {$side eq "west" ? "VDD" : "VSS"}]
  set bar_y1 [expr {[lindex $centers 0] - $strap_half}]
  set bar_y2 [expr {[lindex $centers end] + $strap_half}]
  set near [near_shapes $all_shapes $edge $reach $bar_y1 $bar_y2]

  # The bar stands over the ends of the core straps of its net nearest to
  # the macro edge, which pdngen stops at the last M9 strap of that net
  set core_end {}
  foreach shape $near {
    lassign $shape shape_net x1 y1 x2 y2 box kind
    if {$kind ne "wire" || $shape_net ne $net_name || $y1 < $bar_y1 || $y2 > $bar_y2} {
      continue
    }
    if {$side eq "west" && $x2 <= $edge && ($core_end eq "" || $x2 > $core_end)} {
      set core_end $x2
    } elseif {$side eq "east" && $x1 >= $edge && ($core_end eq "" || $x1 < $core_end)} {
      set core_end $x1
    }
  }
  if {$core_end eq "" || abs($core_end - $edge) > 2 * $reach} {
    utl::warn FLW 945 [format "row_joints: no %s core strap near the %s end at %.3f um, no bar" \
      $net_name $side [ord::dbu_to_microns $edge]]
    incr skipped
    continue
  }
  if {$side eq "west"} {
    set bar_x1 [expr {$core_end - $bar_width + $overlap}]
    set bar_x2 [expr {$core_end + $overlap}]
  } else {
    set bar_x1 [expr {$core_end - $overlap}]
    set bar_x2 [expr {$core_end + $bar_width - $overlap}]
  }

  # The other net's M8 is cleared from the joint. Since the outline of
  # pass6-160, the other net's core straps run on to the macro edge, or its
  # row straps end within the spacing of the bar, and four of five ends had
  # no bar. Its core straps are cut back to the bar's core side, with the M8
  # to M9 vias on the cut part, and its row straps to the bar's macro side.
  # Anything else in the way still leaves the end without a bar.
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  if {$side eq "west"} {
    set window_x1 [expr {$bar_x1 - $spacing}]
    set window_x2 [expr {max($edge, $bar_x2 + $spacing)}]
  } else {
    set window_x1 [expr {min($edge, $bar_x1 - $spacing)}]
    set window_x2 [expr {$bar_x2 + $spacing}]
  }
  set cut 0
  foreach shape $near {
    lassign $shape shape_net x1 y1 x2 y2 box kind
    if {$shape_net ne $other || $x2 <= $window_x1 || $x1 >= $window_x2 \
        || $y2 <= $bar_y1 - $spacing || $y1 >= $bar_y2 + $spacing} {
      continue
    }
    if {$kind eq "via"} {
      odb::dbSBox_destroy $box
      incr cut
      continue
    }
    if {$kind ne "wire"} {
      continue
    }
    set core_side [expr {(($x1 + $x2) / 2 < $edge) == ($side eq "west")}]
    if {$core_side == ($side eq "west")} {
      set keep_x1 $x1
      set keep_x2 $window_x1
    } else {
      set keep_x1 $window_x2
      set keep_x2 $x2
    }
    if {$keep_x2 - $keep_x1 < [um 1.0]} {
      continue
    }
    set swire [$box getSWire]
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m8 $keep_x1 $y1 $keep_x2 $y2 $type
    incr cut
  }
  if {$cut} {
    utl::info FLW 947 [format "row_joints: %d %s M8 shapes cut back at the %s end at %.3f um" \
      $cut $other $side [ord::dbu_to_microns $edge]]
    set all_shapes [m8_shapes $block $m8]
    set near [near_shapes $all_shapes $edge $reach $bar_y1 $bar_y2]
  }

  # Outer rows are left out while a shape of the own net crosses a bar end,
  # or stops short of it by less than the spacing or the 40 nm edge length,
  # since the merged outline would keep a notch there
  set min_edge [um 0.04]
  while {[llength $centers] > 1} {
    set bar_y1 [expr {[lindex $centers 0] - $strap_half}]
    set bar_y2 [expr {[lindex $centers end] + $strap_half}]
    set low_clash 0
    set high_clash 0
    foreach shape $near {
      lassign $shape shape_net x1 y1 x2 y2
      if {$shape_net ne $net_name || $x2 <= $bar_x1 || $x1 >= $bar_x2} {
        continue
      }
      foreach {end clash} [list $bar_y1 low_clash $bar_y2 high_clash] {
        foreach edge_y [list $y1 $y2] {
          if {$edge_y != $end && abs($edge_y - $end) < max($spacing, $min_edge)} {
            set $clash 1
          }
        }
        if {$y1 < $end && $y2 > $end} {
          set $clash 1
        }
      }
    }
    if {$high_clash} {
      set centers [lrange $centers 0 end-1]
    } elseif {$low_clash} {
      set centers [lrange $centers 1 end]
    } else {
      break
    }
  }

  # The bar, and the row straps of its net drawn out to it
  set shapes [list [list $bar_x1 $bar_y1 $bar_x2 $bar_y2]]
  foreach center $centers {
    if {$side eq "west"} {
      lappend shapes [list [expr {$bar_x2 - $overlap}] [expr {$center - $strap_half}] \
        [expr {$edge + $overlap}] [expr {$center + $strap_half}]]
    } else {
      lappend shapes [list [expr {$edge - $overlap}] [expr {$center - $strap_half}] \
        [expr {$bar_x1 + $overlap}] [expr {$center + $strap_half}]]
    }
  }

  # Nothing may come closer than the deck's widest spacing for narrow M8
  # (80 nm), whatever its net, unless it overlaps a shape of the own net
  set placed {}
  set bar [list $bar_x1 $bar_y1 $bar_x2 $bar_y2]
  set reason ""
  foreach shape $shapes {
    set reason [clash $shape $net_name [concat $near $placed] $spacing $bar]
    if {$reason ne ""} {
      break
    }
    lappend placed [list $net_name {*}$shape {} wire]
  }
  if {$reason ne ""} {
    utl::warn FLW 946 [format "row_joints: no bar at the %s end at %.3f um, too close to %s" $side \
      [ord::dbu_to_microns $edge] $reason]
    incr skipped
    continue
  }
  foreach shape $placed {
    odb::dbSBox_create [dict get $swires $net_name] $m8 {*}[lrange $shape 1 4] STRIPE
    incr drawn
  }
  incr bars
}
utl::info FLW 940 "row_joints: $bars bars, $drawn M8 shapes drawn, $skipped ends without a bar"
