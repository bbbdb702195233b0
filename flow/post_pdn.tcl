# M8 along the SRAM rows, M9 straps in the channels and at the east edge, then the bump feed points

# Over the macros the M4 supply pins alternate VSS and VDD every 0.384 um. An
# M8 strap runs along each pin row, on its own net, from the west end of the
# macro row to the east end, and merges with the stack pads of that net where
# an M9 strap crosses the macro. M9 straps that cross the row without a stack
# (in the gaps between macros) get an M8 to M9 via of the kind pdngen drew for
# the core straps. Straps of the two nets are 0.384 um apart, so each is held
# to 0.3 um.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set strap_width [ord::microns_to_dbu 0.3]
set reach [ord::microns_to_dbu [expr {$::env(MACRO_CHANNEL_UM) / 2}]]

# Macro spans, merged across the gaps between neighbours
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box yMin] [$box yMax] [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
}

# Pin rows of each net, from the macros' own pins
set pin_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set origin_y [lindex [$inst getOrigin] 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set center [expr {$origin_y + ([$geometry yMin] + [$geometry yMax]) / 2}]
        dict set pin_rows $center [$net getName]
      }
    }
  }
}

# Existing vias of each net, by position, so that stacks are not doubled
set m9_straps {VDD {} VSS {}}
set via_sites {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "M9"} {
          dict lappend via_sites "$net_name [expr {([$box yMin] + [$box yMax]) / 2}]" [list [$box xMin] [$box xMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net_name [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          dict lappend m9_straps $net_name [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  dict set swires $net_name [odb::dbSWire_create $net ROUTED]
}

# The core's M8 straps run on over their own rail
#
# pdn.tcl draws each M8 strap 0.15 um wide in the gap above a rail of its net,
# clear of the stack pads on the rails on either side. Every stack on a rail
# is of the rail's net, so the strap may run down over its own rail and take in
# those pads, to 0.04 um from the other net's strap below (M8.S.1). That makes
# each strap 0.23 um wide. With M8 made ideal in the solver, the north-east
# VSS drop fell from 15.8 to 10.9 mV (estimate on the clock tree of
# flow/pre_cts.tcl, with the east strap and the stacks beside the channels).
set strap_height [ord::microns_to_dbu [expr {0.27 - 0.04 - 2 * 0.04}]]
set widen [ord::microns_to_dbu 0.08]
set widened 0
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDY] == $strap_height
          && [$box getDX] > [ord::microns_to_dbu 2.0]} {
        lappend straps $box
      }
    }
  }
  # One box a strap, so that later steps cut and extend it whole
  foreach box $straps {
    set swire [$box getSWire]
    set shape [list [$box xMin] [expr {[$box yMin] - $widen}] [$box xMax] [$box yMax] [$box getWireShapeType]]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m8 {*}$shape
    incr widened
  }
}
utl::info FLW 935 "post_pdn: $widened M8 straps run on over their rails"

# M8 of the core straps that reaches into the macro rows' ends
set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 0}]]
set row_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 1}]]
set m8_shapes {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {"M8" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      if {[$box yMax] > $row_bottom - $strap_width && [$box yMin] < $row_top + $strap_width} {
        dict lappend m8_shapes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set m8_spacing [ord::microns_to_dbu 0.04]

# The core straps' M8 to M9 via, which fits inside a 0.3 um strap
set via ""
set strap_nm [expr {round($::env(STRAP_WIDTH_UM) * 1000)}]
foreach block_via [$block getVias] {
  if {[string match "via8_9_${strap_nm}_150_1_*" [$block_via getName]]} {
    set via $block_via
  }
}
if {$via eq ""} {
  utl::error FLW 925 "post_pdn: no M8 to M9 via of the core straps"
}

set segments 0
set vias 0
dict for {center net_name} $pin_rows {
  set spans {}
  foreach macro [lsort -index 2 -integer $macros] {
    lassign $macro y1 y2 x1 x2
    if {$center < $y1 || $center > $y2} {
      continue
    }
    if {[llength $spans] && [lindex $spans end 1] + $reach >= $x1} {
      lset spans end 1 [expr {max([lindex $spans end 1], $x2)}]
    } else {
      lappend spans [list $x1 $x2]
    }
  }
  set y1 [expr {$center - $strap_width / 2}]
  set y2 [expr {$center + $strap_width / 2}]
  foreach span $spans {
    lassign $span x1 x2

    # The strap ends at the row's outer macro edges. Carried on into the
    # core, its ends met the core's M8 straps and vias in gaps and notches
    # below the deck's spacing, edge length and cut rules (pass5 probe).
    set x1 [expr {$x1 + $reach}]
    set x2 [expr {$x2 - $reach}]

    # Ends pulled back from the core's M8 where it comes closer than the
    # spacing rule. This holds for the strap's own net too, since a narrow gap
    # to a shape of the same net breaks the rule just as well (pass5 probe).
    # Only a shape of the own net that overlaps the strap may stay. A pulled
    # end can meet another shape, so the search repeats until the ends hold.
    set moved 1
    while {$moved} {
      set moved 0
      foreach shape_net {VDD VSS} {
        foreach shape [dict get $m8_shapes $shape_net] {
          lassign $shape shape_x1 shape_y1 shape_x2 shape_y2
          if {$shape_y2 + $m8_spacing <= $y1 || $shape_y1 - $m8_spacing >= $y2} {
            continue
          }
          if {$shape_net eq $net_name && $shape_y2 > $y1 && $shape_y1 < $y2 \
              && $shape_x2 > $x1 && $shape_x1 < $x2} {
            continue
          }
          if {$shape_x2 + $m8_spacing > $x1 && $shape_x1 < $x1 + $reach} {
            set x1 [expr {$shape_x2 + $m8_spacing}]
            set moved 1
          }
          if {$shape_x1 - $m8_spacing < $x2 && $shape_x2 > $x2 - $reach} {
            set x2 [expr {$shape_x1 - $m8_spacing}]
            set moved 1
          }
        }
      }
    }
    if {$x2 - $x1 < $reach} {
      continue
    }
    odb::dbSBox_create [dict get $swires $net_name] $m8 $x1 $y1 $x2 $y2 STRIPE
    incr segments
    foreach strap [lsort -unique [dict get $m9_straps $net_name]] {
      lassign $strap strap_x1 strap_x2
      if {$strap_x1 < $x1 || $strap_x2 > $x2} {
        continue
      }
      set taken 0
      if {[dict exists $via_sites "$net_name $center"]} {
        foreach site [dict get $via_sites "$net_name $center"] {
          lassign $site site_x1 site_x2
          if {$site_x2 > $strap_x1 && $site_x1 < $strap_x2} {
            set taken 1
            break
          }
        }
      }
      if {!$taken} {
        odb::dbSBox_create [dict get $swires $net_name] $via \
          [expr {($strap_x1 + $strap_x2) / 2}] $center STRIPE
        incr vias
      }
    }
  }
}
utl::info FLW 924 "post_pdn: $segments M8 segments on the macro rows, $vias added M8 to M9 vias"

# Two more M9 straps in each M7 channel
#
# Beyond the last bump row a corner's whole current runs north along M9
# (pass6-160), and the channels hold M9 room that pdngen leaves empty beside
# the channel pair. Each channel gets a VDD strap west of the pair and a VSS
# strap east of it, filling the room to the next strap less 1.0 um on either
# side (M9.S.8) and kept out of the bump pads' columns, so they add no feed
# point. Like the channel pair they reach the rails and SRAMs through M8
# only, with an M8 to M9 via at every M8 strap of their net that crosses
# them. pdngen drew no strap of a fourth M9 pattern, so they are drawn here.
set m9 [$tech findLayer M9]
set core [$block getCoreArea]
set m9_spacing [ord::microns_to_dbu 1.0]
set m9_all [lsort -unique -index 0 -integer [concat [dict get $m9_straps VDD] [dict get $m9_straps VSS]]]

set extra_straps {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set pair_west [tcl::mathfunc::max {*}[lmap strap $m9_all {expr {[lindex $strap 1] <= $center ? [lindex $strap 0] : -1}}]]
  set neighbour_west [tcl::mathfunc::max {*}[lmap strap $m9_all {expr {[lindex $strap 1] <= $pair_west ? [lindex $strap 1] : -1}}]]
  set pair_east [tcl::mathfunc::min {*}[lmap strap $m9_all {expr {[lindex $strap 0] >= $center ? [lindex $strap 1] : 1 << 40}}]]
  set neighbour_east [tcl::mathfunc::min {*}[lmap strap $m9_all {expr {[lindex $strap 0] >= $pair_east ? [lindex $strap 0] : 1 << 40}}]]
  lappend extra_straps [list VDD [expr {$neighbour_west + $m9_spacing}] [expr {$pair_west - $m9_spacing}]]
  lappend extra_straps [list VSS [expr {$pair_east + $m9_spacing}] [expr {$neighbour_east - $m9_spacing}]]
}

# Ends clipped to the bump pads' columns
set pad_columns {}
set half_pad [ord::microns_to_dbu [expr {$::env(BUMP_PAD_UM) / 2.0}]]
for {set x [ord::microns_to_dbu $::env(BUMP_ORIGIN_UM)]} {$x < [$core xMax]} {incr x [ord::microns_to_dbu $::env(BUMP_PITCH_UM)]} {
  lappend pad_columns [list [expr {$x - $half_pad}] [expr {$x + $half_pad}]]
}
set extra_straps [lmap strap $extra_straps {
  lassign $strap net_name x1 x2
  foreach column $pad_columns {
    lassign $column column_x1 column_x2
    if {$column_x2 > $x1 && $column_x1 < $x2} {
      if {$column_x2 <= $x2} {
        set x1 $column_x2
      } else {
        set x2 $column_x1
      }
    }
  }
  list $net_name $x1 $x2
}]

# Vias as wide as the strap, cut columns at the core straps' pitch with the
# deck's 20 nm enclosure
set params [$via getViaParams]
set cut [$params getXCutSize]
set cut_pitch [expr {$cut + [$params getXCutSpacing]}]
set strap_vias {}
foreach strap $extra_straps {
  set width [expr {[lindex $strap 2] - [lindex $strap 1]}]
  if {[dict exists $strap_vias $width]} {
    continue
  }
  set columns [expr {($width - 2 * [ord::microns_to_dbu 0.02] - $cut) / $cut_pitch + 1}]
  $params setNumCutCols $columns
  $params setXTopEnclosure [expr {($width - $cut - ($columns - 1) * $cut_pitch) / 2}]
  set width_nm [expr {round([ord::dbu_to_microns $width] * 1000)}]
  set extra_via [odb::dbVia_create $block via8_9_${width_nm}_150_1_${columns}_114_114]
  $extra_via setViaParams $params
  dict set strap_vias $width $extra_via
}

set extra_vias 0
foreach strap $extra_straps {
  lassign $strap net_name x1 x2
  set swire [dict get $swires $net_name]
  set extra_via [dict get $strap_vias [expr {$x2 - $x1}]]
  odb::dbSBox_create $swire $m9 $x1 [$core yMin] $x2 [$core yMax] STRIPE
  foreach m8_swire [[$block findNet $net_name] getSWires] {
    foreach box [$m8_swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box xMin] > $x1 || [$box xMax] < $x2} {
        continue
      }
      odb::dbSBox_create $swire $extra_via [expr {($x1 + $x2) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      incr extra_vias
    }
  }
}
utl::info FLW 926 "post_pdn: [llength $extra_straps] M9 straps in the M7 channels, $extra_vias M8 to M9 vias on them"

# Stacks at rail ends beside the SRAMs
#
# Rows stop at a macro's halo, so an M9 strap that crosses the halo gets no
# stack on the rails that end there, and those rails are fed from the next
# strap into the core alone (pass6-160: eight BUFx24 on the VDD rail at
# y = 87.2 um west of the completion buffer's first SRAM, 6 um from their
# stacks). Such a rail is carried on in M2 over the halo to the strap and
# gets a copy of the strap's stack from a full rail. Only straps whose stack
# stays 1 um clear of the macro edge are used, to keep the SRAM pin field open.
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set pin_clearance [ord::microns_to_dbu 1.0]
set snap [ord::microns_to_dbu 0.1]
set m2 [$tech findLayer M2]
set rail_stacks 0
set templates {}
set channels {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend channels [list [$box xMin] [$box xMax]]
  }
}
proc in_channel {x channels} {
  foreach channel $channels {
    if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
      return 1
    }
  }
  return 0
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set stack_shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        lassign [$box getViaXY] x y
        if {$bottom ne "M1"} {
          lappend stack_shapes [list via $via $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } else {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M2" && [$box getDY] < $snap} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$layer getName] ni {M1 M2 M9} && [$box getDX] < $snap * 4 && [$box getDY] < $snap * 4} {
          lappend stack_shapes [list wire $layer 0 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$box getWireShapeType]]
        }
      }
    }
  }
  set swire [dict get $swires $net_name]
  foreach rail $rails {
    lassign $rail rail_x1 rail_y1 rail_x2 rail_y2
    set rail_y [expr {($rail_y1 + $rail_y2) / 2}]
    foreach macro $macros {
      lassign $macro macro_y1 macro_y2 reach_x1 reach_x2
      set macro_x1 [expr {$reach_x1 + $reach}]
      set macro_x2 [expr {$reach_x2 - $reach}]
      if {$rail_y < $macro_y1 - $halo_y || $rail_y > $macro_y2 + $halo_y} {
        continue
      }

      # Strap in the halo, on the side where the rail ends
      set target ""
      if {abs($rail_x2 - ($macro_x1 - $halo_x)) < $snap} {
        foreach strap [dict get $m9_straps $net_name] {
          set center [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
          if {$center > $rail_x2 && $center < $macro_x1 - $pin_clearance && ![in_channel $center $channels] \
              && ($target eq "" || $center < $target)} {
            set target $center
          }
        }
      } elseif {abs($rail_x1 - ($macro_x2 + $halo_x)) < $snap} {
        foreach strap [dict get $m9_straps $net_name] {
          set center [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
          if {$center < $rail_x1 && $center > $macro_x2 + $pin_clearance && ![in_channel $center $channels] \
              && ($target eq "" || $center > $target)} {
            set target $center
          }
        }
      }
      if {$target eq ""} {
        continue
      }

      # Template: the strap's stack on a rail that reaches it
      if {![dict exists $templates $net_name $target]} {
        set template_y ""
        foreach shape $stack_shapes {
          lassign $shape kind object x y
          if {$kind eq "via" && $x == $target && [[$object getBottomLayer] getName] eq "M2"} {
            set template_y $y
            break
          }
        }
        if {$template_y eq ""} {
          utl::warn FLW 928 "post_pdn: no $net_name stack on the M9 strap at [ord::dbu_to_microns $target] um"
          continue
        }
        set template {}
        foreach shape $stack_shapes {
          lassign $shape kind object x y x1 y1 x2 y2
          if {$y1 >= $template_y - $snap / 2 && $y2 <= $template_y + $snap / 2 && $x1 <= $target && $x2 >= $target} {
            lappend template $shape
            if {$kind eq "via" && [[$object getBottomLayer] getName] eq "M2"} {
              set stack_x1 $x1
              set stack_x2 $x2
            }
          }
        }
        dict set templates $net_name $target [list $template_y $stack_x1 $stack_x2 $template]
      }
      lassign [dict get $templates $net_name $target] template_y stack_x1 stack_x2 template

      set shift [expr {$rail_y - $template_y}]
      if {$target > $rail_x2} {
        odb::dbSBox_create $swire $m2 $rail_x2 $rail_y1 $stack_x2 $rail_y2 FOLLOWPIN
      } else {
        odb::dbSBox_create $swire $m2 $stack_x1 $rail_y1 $rail_x1 $rail_y2 FOLLOWPIN
      }
      foreach shape $template {
        lassign $shape kind object x y x1 y1 x2 y2 shape_type
        if {$kind eq "via"} {
          odb::dbSBox_create $swire $object $x [expr {$y + $shift}] STRIPE
        } else {
          odb::dbSBox_create $swire $object $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}] $shape_type
        }
      }
      incr rail_stacks
    }
  }
}
utl::info FLW 927 "post_pdn: $rail_stacks rail ends beside the SRAMs carried to a stack in the halo"

# A strap at the core's east edge
#
# The last M9 strap from the west is of one net and the core runs on beyond
# it, so the other net's rails reach past their last stack column to the core
# edge (VDD: 6.5 um east of the stacks at 211.1 um in this floorplan). The hold
# and output buffers there read the worst VDD drop of pass7-160 and pass8-160
# (18.1 mV at 217.3, 94.2 um), 5 mV above the cells 6 um west. That net gets one
# more M9 strap at the edge, 1.0 um from the last strap (M9.S.8) and as wide as
# the others, with a copy of the column of stacks and M8 to M9 vias of its own
# last strap. A stack is copied only where its rail and its M8 reach the new
# column. The strap lies east of the last bump column, so it adds no feed point.
set east_last {}
foreach net_name {VDD VSS} {
  dict set east_last $net_name [lindex [lsort -integer -index 1 [dict get $m9_straps $net_name]] end]
}
set east_net [expr {[lindex [dict get $east_last VDD] 1] < [lindex [dict get $east_last VSS] 1] ? "VDD" : "VSS"}]
set east_other [expr {$east_net eq "VDD" ? "VSS" : "VDD"}]
set east_x1 [expr {[lindex [dict get $east_last $east_other] 1] + $m9_spacing}]
set east_x2 [expr {$east_x1 + [ord::microns_to_dbu $::env(STRAP_WIDTH_UM)]}]
set east_die [$block getDieArea]
set east_copied 0
if {$east_x2 <= [$east_die xMax] - [ord::microns_to_dbu 0.5]} {
  lassign [dict get $east_last $east_net] template_x1 template_x2
  set template_x [expr {($template_x1 + $template_x2) / 2}]
  set east_x [expr {($east_x1 + $east_x2) / 2}]
  set shift [expr {$east_x - $template_x}]
  set net [$block findNet $east_net]
  # Metal of the net on M2 and M8 that covers the new column, by layer
  set cover {M2 {} M8 {}}
  set column {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        if {$x == $template_x && [[$via getBottomLayer] getName] ne "M1"} {
          lappend column [list via $via $x $y [$box yMin] [$box yMax] [[$via getBottomLayer] getName]]
        }
      } else {
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {$name in {M2 M8} && [$box xMin] <= $east_x - $snap && [$box xMax] >= $east_x + $snap} {
          dict lappend cover $name [list [$box yMin] [$box yMax]]
        }
        if {$name ni {M1 M2 M9} && [$box xMin] <= $template_x && [$box xMax] >= $template_x
            && [$box getDX] < $snap * 20 && [$box getDY] < $snap * 4} {
          lappend column [list wire $layer [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax] $name \
            [$box xMin] [$box xMax] [$box getWireShapeType]]
        }
      }
    }
  }
  # The net's M8 straps end at its last M9 strap; they run on to the new one.
  # They lie between the rails, clear of the other net's stacks.
  set swire [dict get $swires $east_net]
  set extended 0
  foreach other_swire [$net getSWires] {
    foreach box [$other_swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMax] == $template_x2
          && [$box getDX] > [ord::microns_to_dbu 2.0]} {
        odb::dbSBox_create $swire $m8 [$box xMax] [$box yMin] $east_x2 [$box yMax] STRIPE
        dict lappend cover M8 [list [$box yMin] [$box yMax]]
        incr extended
      }
    }
  }
  # A stack (the shapes at the height of an M2-bottom via) is copied where its
  # rail reaches the new column, an M8 to M9 via where its M8 strap does
  set stacks {}
  foreach shape $column {
    lassign $shape kind object x y y1 y2 bottom
    if {$kind eq "via" && $bottom eq "M2"} {
      lappend stacks $y
    }
  }
  set missing {}
  foreach shape $column {
    lassign $shape kind object x y y1 y2 bottom
    if {$kind ne "via" || $bottom ni {M2 M8}} {
      continue
    }
    if {$bottom eq "M8"} {
      set in_stack 0
      foreach stack_y $stacks {
        if {abs($y - $stack_y) <= $snap / 2} {
          set in_stack 1
          break
        }
      }
      if {$in_stack} {
        continue
      }
    }
    set found 0
    foreach span [dict get $cover $bottom] {
      if {[lindex $span 0] <= $y && [lindex $span 1] >= $y} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend missing $y
    }
  }
  odb::dbSBox_create $swire $m9 $east_x1 [$core yMin] $east_x2 [$core yMax] STRIPE
  set east_skipped 0
  foreach shape $column {
    lassign $shape kind object x y y1 y2 bottom wire_x1 wire_x2 shape_type
    set skip 0
    foreach gap $missing {
      if {abs($y - $gap) <= $snap / 2} {
        set skip 1
        break
      }
    }
    if {$skip} {
      incr east_skipped
      continue
    }
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object [expr {$x + $shift}] $y STRIPE
    } else {
      odb::dbSBox_create $swire $object [expr {$wire_x1 + $shift}] $y1 [expr {$wire_x2 + $shift}] $y2 $shape_type
    }
    incr east_copied
  }
  utl::info FLW 929 [format "post_pdn: %s strap at the east edge, %.3f to %.3f um, %d M8 straps carried to it, %d shapes copied from the strap at %.3f um, %d left out where its rail or M8 does not reach" \
    $east_net [ord::dbu_to_microns $east_x1] [ord::dbu_to_microns $east_x2] $extended $east_copied [ord::dbu_to_microns $template_x] $east_skipped]
} else {
  utl::info FLW 929 "post_pdn: no room for a strap at the east edge"
}

# Stacks to M8 beside the M7 channels
#
# No stack may pass an M7 channel, and in each 25 um period the channel lies
# between a VSS stack column on its west side and a VDD column on its east
# side, so the VDD rails across a channel column run 17 um between stacks, and
# so do the VSS rails. The cells in the channel columns of the north strips
# read the worst drop of each net (pass8-160 on the east-strap grid: VSS 19 mV
# at 189.8, 273.2 um; VDD 16.6 mV at 35.4, 298.4 um). In the 1.0 um left
# between each channel edge and the M9 strap beside it, the other net gets a
# column of stacks from its rails to M8, a copy of the stacks of its nearest
# M9 strap up to M7, where an M7 pad runs on north to the centre line of the M8
# strap of its net above the rail and an M7 to M8 via joins that strap. (An M8
# patch from the stack's own M8 pad to the strap left an 80 nm edge 40 nm from
# the other net's strap, a spacing class, M8.S.5, that the grid had nowhere
# else; the M7 pad keeps M8 as it is.) That cuts the
# rail run across a channel column from 17 um to 11.6 um for both nets. A
# stack is placed only where its rail and its M8 strap reach the column.
set m7 [$tech findLayer M7]
set side_stacks 0
set side_columns 0
set side_gap [ord::microns_to_dbu 0.8]
set pdngen_straps {}
foreach net_name {VDD VSS} {
  foreach strap [dict get $m9_straps $net_name] {
    lappend pdngen_straps [list $net_name {*}$strap]
  }
}
set pdngen_straps [lsort -unique $pdngen_straps]
foreach channel $channels {
  lassign $channel channel_x1 channel_x2
  foreach side {west east} {
    # The strap beside the channel edge on this side
    set beside ""
    foreach strap $pdngen_straps {
      lassign $strap net_name x1 x2
      if {$side eq "west" && $x2 <= $channel_x1 && ($beside eq "" || $x2 > [lindex $beside 2])} {
        set beside $strap
      }
      if {$side eq "east" && $x1 >= $channel_x2 && ($beside eq "" || $x1 < [lindex $beside 1])} {
        set beside $strap
      }
    }
    if {$beside eq ""} {
      continue
    }
    lassign $beside beside_net beside_x1 beside_x2
    set room [expr {$side eq "west" ? $channel_x1 - $beside_x2 : $beside_x1 - $channel_x2}]
    if {$room < $side_gap} {
      continue
    }
    set stack_net [expr {$beside_net eq "VDD" ? "VSS" : "VDD"}]
    set stack_x [expr {$side eq "west" ? ($beside_x2 + $channel_x1) / 2 : ($channel_x2 + $beside_x1) / 2}]
    # Template: the stacks of the net's nearest M9 strap with stacks
    set template_x ""
    foreach strap [dict get $m9_straps $stack_net] {
      set center [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
      if {[in_channel $center $channels]} {
        continue
      }
      if {$template_x eq "" || abs($center - $stack_x) < abs($template_x - $stack_x)} {
        set template_x $center
      }
    }
    set shift [expr {$stack_x - $template_x}]
    set net [$block findNet $stack_net]
    set rails {}
    set m8_spans {}
    set shapes {}
    foreach net_swire [$net getSWires] {
      foreach box [$net_swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          set bottom [[$via getBottomLayer] getName]
          if {$x == $template_x && $bottom ni {M1 M8}} {
            lappend shapes [list via $via $x $y $bottom]
          }
          continue
        }
        set name [[$box getTechLayer] getName]
        if {$name eq "M2" && [$box getDY] < $snap && [$box xMin] <= $stack_x - $snap && [$box xMax] >= $stack_x + $snap} {
          lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {$name eq "M8" && [$box getDX] > [ord::microns_to_dbu 2.0] && [$box xMin] <= $stack_x - $snap
                  && [$box xMax] >= $stack_x + $snap} {
          lappend m8_spans [list [$box yMin] [$box yMax]]
        } elseif {$name in {M3 M4 M5 M6 M7 M8} && [$box getWireShapeType] eq "DRCFILL"
                  && [$box xMin] <= $template_x && [$box xMax] >= $template_x} {
          lappend shapes [list wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
        }
      }
    }
    set swire [dict get $swires $stack_net]
    set placed 0
    foreach rail_y [lsort -unique -integer $rails] {
      # The M8 strap of the net above the rail (from 0.06 um above it, or over it where widened)
      set strap ""
      foreach span $m8_spans {
        if {[lindex $span 0] > $rail_y - [ord::microns_to_dbu 0.1] && [lindex $span 0] <= $rail_y + [ord::microns_to_dbu 0.06]
            && [lindex $span 1] >= $rail_y + [ord::microns_to_dbu 0.1]} {
          set strap $span
          break
        }
      }
      set stack {}
      set via67 ""
      set via78 ""
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          if {abs([lindex $shape 3] - $rail_y) <= $snap / 2} {
            switch [lindex $shape 4] {
              M6 { set via67 [lindex $shape 1]; lappend stack $shape }
              M7 { set via78 [lindex $shape 1] }
              default { lappend stack $shape }
            }
          }
        } elseif {[lindex $shape 3] <= $rail_y && [lindex $shape 5] >= $rail_y && [lindex $shape 6] ne "M8"} {
          lappend stack $shape
        }
      }
      if {$strap eq "" || $via67 eq "" || $via78 eq ""} {
        continue
      }
      foreach shape $stack {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
        } else {
          lassign $shape kind layer x1 y1 x2 y2
          odb::dbSBox_create $swire $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 DRCFILL
        }
      }
      # M7 pad from the stack north to the strap's centre line, and the M7 to M8 via there
      set params [$via67 getViaParams]
      set cols [$params getNumCutCols]
      set half_x [expr {($cols * [$params getXCutSize] + ($cols - 1) * [$params getXCutSpacing]) / 2 + [$params getXTopEnclosure]}]
      set half_y [expr {[$params getYCutSize] / 2 + [$params getYTopEnclosure]}]
      set strap_y [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
      odb::dbSBox_create $swire $m7 [expr {$stack_x - $half_x}] [expr {$rail_y - $half_y}] \
        [expr {$stack_x + $half_x}] [expr {$strap_y + $half_y}] DRCFILL
      odb::dbSBox_create $swire $via78 $stack_x $strap_y STRIPE
      incr placed
    }
    if {$placed} {
      incr side_columns
      incr side_stacks $placed
    }
  }
}
utl::info FLW 934 "post_pdn: $side_stacks stacks to M7 and M8 in $side_columns columns beside the M7 channels"

source $::env(WOODLARK_FLOW)/bumps.tcl
