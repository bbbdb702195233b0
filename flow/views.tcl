# Hand-off views of the routed block, one step (VIEWS_STEP) per OpenROAD session

set step $::env(VIEWS_STEP)
set work $::env(VIEWS_WORK)
set database $::env(VIEWS_ODB)
file mkdir $work

proc stop {message} {
  puts "views: $message"
  exit 1
}

proc microns {value dbu} {
  return [string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .]
}

# Rectangles that cover box but not the holes, in vertical slabs merged where they repeat
proc free_rects {box holes} {
  lassign $box left bottom right top
  set edges [list $left $right]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set start $left
  set previous ""
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    if {$x1 < $left || $x2 > $right} {
      continue
    }
    set covered {}
    foreach hole $holes {
      lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
      if {$hole_x1 <= $x1 && $hole_x2 >= $x2} {
        lappend covered [list $hole_y1 $hole_y2]
      }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend free [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }
    if {$free ne $previous} {
      foreach span $previous {
        lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
      }
      set start $x1
      set previous $free
    }
  }
  foreach span $previous {
    lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

proc lef_rect {indent rect dbu} {
  lassign $rect x1 y1 x2 y2
  return "${indent}RECT  [microns $x1 $dbu] [microns $y1 $dbu] [microns $x2 $dbu] [microns $y2 $dbu] ;"
}

if {![file exists $database]} {
  stop "database $database is missing"
}

switch $step {

  extract {
    read_db $database

    # OpenRCX leaves a capacitance table in the working folder, so it runs in the scratch one
    cd $work
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEWS_SPEF)
    puts "views: extract done, $::env(VIEWS_SPEF)"
  }

  slow -
  fast {
    # One corner alone in the session. With both loaded, OpenSTA gives the fast model the slow
    # clock-to-output delays, which would hide hold misses at the top.
    set corner $step
    set flavour [dict get {slow _SS_ fast _FF_} $corner]
    set libraries $::env([string toupper $corner]_LIB_FILES)
    if {[llength $libraries] == 0} {
      stop "[string toupper $corner]_LIB_FILES is empty"
    }
    define_corners $corner
    foreach library $libraries {
      set name [file tail $library]
      if {[string match asap7sc7p5t_* $name] && ![string match *${flavour}* $name]} {
        stop "$corner: $name is not a [string trim $flavour _] library"
      }
      read_liberty -corner $corner $library
    }

    read_db $database
    set spef $::env(VIEWS_SPEF)
    if {![file exists $spef]} {
      stop "parasitics $spef are missing"
    }
    read_spef -corner $corner $spef

    # Functional constraints without input drivers. write_timing_model adds the driving cell's
    # delay to every arc (10 to 28 ps at SS on the clock-to-output arcs, through the clk driver),
    # and OpenSTA has no command that removes a driving cell, so the constraints are read from a
    # copy without set_driving_cell. The SDC sources the interface files beside it, so the whole
    # folder is copied.
    set sdc $::env(VIEWS_SDC)
    if {![file exists $sdc]} {
      stop "constraints $sdc are missing"
    }
    set copy_dir [file join $work constraints_$corner]
    file delete -force $copy_dir
    file mkdir $copy_dir
    set removed 0
    foreach source [glob [file join [file dirname $sdc] *.{sdc,tcl}]] {
      set handle [open $source]
      set lines [split [read $handle] \n]
      close $handle
      set kept {}
      foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
          if {[string match {*\\} [string trimright $line]]} {
            stop "[file tail $source]: set_driving_cell runs over several lines"
          }
          incr removed
          continue
        }
        if {[regexp {set_driving_cell|set_drive\s} $line] && ![regexp {^\s*#} $line]} {
          stop "[file tail $source]: a driver is set in a form that the copy can't remove: $line"
        }
        lappend kept $line
      }
      set handle [open [file join $copy_dir [file tail $source]] w]
      puts -nonewline $handle [join $kept \n]
      close $handle
    }
    if {$removed == 0} {
      stop "no set_driving_cell found beside $sdc"
    }
    read_sdc [file join $copy_dir [file tail $sdc]]
    set_propagated_clock [all_clocks]
    puts "views: $corner constraints from $sdc, $removed set_driving_cell removed"

    # Every driver with a load must carry extracted parasitics, or its net is timed as a bare
    # wire. Drivers of nets without loads (unused inputs and SRAM outputs, the tree's dummy
    # loads) have no wire to extract.
    sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
            $annotation -> unannotated listed partial]} {
      puts $annotation
      stop "$corner: report_parasitic_annotation gave no count"
    }
    set block [ord::get_db_block]
    set names [regexp -all -inline {\S+} $listed]
    if {[llength $names] != $unannotated} {
      stop "$corner: $unannotated unannotated drivers reported but [llength $names] listed"
    }
    set bare {}
    foreach name $names {
      if {[regexp {^(.*)/([^/]+)$} $name -> instance_name pin_name]} {
        set instance [$block findInst $instance_name]
        set term [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm $pin_name]}]
      } else {
        set term [$block findBTerm $name]
      }
      if {$term eq "NULL"} {
        stop "$corner: unannotated driver $name is not in the database"
      }
      set net [$term getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] + [llength [$net getBTerms]] > 1
                             || [$net getWire] ne "NULL")} {
        lappend bare $name
      }
    }
    if {[llength $bare] || $partial > 0} {
      stop "$corner: [llength $bare] drivers with loads but no parasitics (first [lrange $bare 0 2]),\
        $partial partially annotated"
    }
    puts "views: $corner parasitics on every driver with a load,\
      [expr {$unannotated - [llength $bare]}] drivers without loads"

    set library_file [file join $::env(VIEWS_DIR) woodlark_iob_$corner.lib]
    write_timing_model -scene $corner -library_name woodlark_iob_$corner -cell_name woodlark_iob \
      $library_file
    if {![file exists $library_file] || [file size $library_file] == 0} {
      stop "$corner: write_timing_model wrote nothing"
    }

    # Supply pins as pg_pin with a voltage map. The model writes them as plain inputs, which a
    # top-level netlist would leave unconnected.
    set handle [open $library_file]
    set text [read $handle]
    close $handle
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;[^\n]*\n} $text line voltage]} {
      stop "$corner: no nom_voltage in $library_file"
    }
    set map ""
    foreach bterm [$block getBTerms] {
      set type [[$bterm getNet] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
      set pg_pin "pg_pin (\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
      if {[regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text $pg_pin text] != 1} {
        stop "$corner: supply pin $name not found as a plain pin in $library_file"
      }
      append map "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
    }
    if {$map eq ""} {
      stop "$corner: the database has no supply pin"
    }
    set at [expr {[string first $line $text] + [string length $line]}]
    set text "[string range $text 0 [expr {$at - 1}]]$map[string range $text $at end]"
    set handle [open $library_file w]
    puts -nonewline $handle $text
    close $handle
    puts "views: $corner done, $library_file"
  }

  lef {
    read_db $database
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # M7 channels: the routing obstructions that the power grid script leaves across the die
    set channels {}
    set channel_obstructions {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        stop "M7 obstruction at x [$box xMin] to [$box xMax] does not span the die"
      }
      lappend channels [list [$box xMin] [$box xMax]]
      lappend channel_obstructions $obstruction
    }
    if {[llength $channels] == 0} {
      stop "no M7 channel obstruction in $database"
    }
    set channels [lsort -integer -index 0 $channels]
    set previous_end [$die xMin]
    foreach channel $channels {
      lassign $channel left right
      if {$left < $previous_end || $right > [$die xMax]} {
        stop "M7 channels overlap or leave the die at x $left to $right"
      }
      set previous_end $right
    }

    # M9 straps of each supply net
    set dbu [$block getDbUnitsPerMicron]
    set supplies {}
    foreach bterm [$block getBTerms] {
      set type [[$bterm getNet] getSigType]
      if {$type in {POWER GROUND}} {
        dict set supplies $type [[$bterm getNet] getName]
      }
    }
    if {[dict size $supplies] != 2} {
      stop "the database needs one power and one ground pin, it has [dict keys $supplies]"
    }
    set straps {}
    dict for {type net_name} $supplies {
      dict set straps $net_name {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }

    # Supply pins: the straps of each rail under the bump pads of that rail, where the top feeds
    # the block. Pads lie on the bump grid from the die's lower-left corner, and only those wholly
    # on the die count, as for the sign-off feed points.
    set pitch [expr {round($::env(BUMP_PITCH_UM) * $dbu)}]
    set origin [expr {round($::env(BUMP_ORIGIN_UM) * $dbu)}]
    set half_pad [expr {round($::env(BUMP_PAD_UM) * $dbu / 2.0)}]
    set supply_pins [dict create [dict get $supplies POWER] {} [dict get $supplies GROUND] {}]
    set pads 0
    for {set column 0} {$origin + $column * $pitch + $half_pad <= [$die dx]} {incr column} {
      for {set row 0} {$origin + $row * $pitch + $half_pad <= [$die dy]} {incr row} {
        set x [expr {[$die xMin] + $origin + $column * $pitch}]
        set y [expr {[$die yMin] + $origin + $row * $pitch}]
        set net_name [dict get $supplies [expr {($column + $row) % 2 == 0 ? "POWER" : "GROUND"}]]
        set found 0
        foreach strap [dict get $straps $net_name] {
          lassign $strap x1 y1 x2 y2
          if {$x2 <= $x - $half_pad || $x1 >= $x + $half_pad || $y1 > $y || $y2 < $y} {
            continue
          }
          dict lappend supply_pins $net_name [list [expr {max($x1, $x - $half_pad)}] \
            [expr {max($y1, $y - $half_pad)}] [expr {min($x2, $x + $half_pad)}] [expr {min($y2, $y + $half_pad)}]]
          incr found
        }
        if {$found == 0} {
          stop "$net_name pad at ([microns $x $dbu], [microns $y $dbu]) has no M9 strap of its net under it"
        }
        incr pads
      }
    }
    puts "views: $pads bump pads, supply pin shapes\
      [join [lmap {name shapes} $supply_pins {list $name [llength $shapes]}] {, }]"

    # Layout facts for the checker
    set facts [open [file join $work layout.txt] w]
    puts $facts "dbu $dbu"
    puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach channel $channels {
      puts $facts "channel $channel"
    }
    dict for {net_name shapes} $straps {
      foreach strap $shapes {
        puts $facts "strap $net_name $strap"
      }
    }
    set masters {}
    foreach instance [$block getInsts] {
      dict incr masters [[$instance getMaster] getName]
    }
    dict for {name count} $masters {
      puts $facts "master $name $count"
    }
    close $facts

    # Abstract with every occupied layer obstructed over the whole die
    set bloated [file join $work bloated.lef]
    write_abstract_lef -bloat_occupied_layers $bloated

    # The channels must hold no M7 shape of the block, or leaving them open would be false. The
    # obstructions are removed in memory only, the database is never written, and the unbloated
    # abstract then shows the block's own M7 shapes.
    foreach obstruction $channel_obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set occupied [file join $work occupied.lef]
    write_abstract_lef $occupied
    set handle [open $occupied]
    set text [read $handle]
    close $handle
    set obs_start [string first "\n  OBS" $text]
    if {$obs_start < 0} {
      stop "no OBS in $occupied"
    }
    set layer ""
    set m7_shapes 0
    set intrusions {}
    foreach line [split [string range $text $obs_start end] \n] {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
      }
      if {$layer ne "M7" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        continue
      }
      incr m7_shapes
      set x1 [expr {round($x1 * $dbu)}]
      set x2 [expr {round($x2 * $dbu)}]
      foreach channel $channels {
        lassign $channel left right
        if {$x1 < $right && $x2 > $left} {
          lappend intrusions "$x1 $y1 $x2 $y2"
        }
      }
    }
    if {$m7_shapes == 0} {
      stop "the unbloated abstract shows no M7 shape, so the channels can't be judged"
    }
    if {[llength $intrusions]} {
      stop "[llength $intrusions] M7 shapes of the block lie in a channel, first [lrange $intrusions 0 2]"
    }
    puts "views: $m7_shapes M7 shapes of the block, none in the [llength $channels] channels"

    # Obstructions over the whole die, but for the M7 channels and the supply pins on M9. The
    # supply pins of the bloated abstract (every M9 strap) give way to those under the pads.
    set handle [open $bloated]
    set lines [split [read $handle] \n]
    close $handle
    set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set m9_obstruction [free_rects $die_rect [concat {*}[dict values $supply_pins]]]
    set output {}
    set in_obs 0
    set supply_pin ""
    set in_port 0
    set layer ""
    set replaced {}
    foreach line $lines {
      if {[regexp {^  PIN (\S+)\s*$} $line -> name] && [dict exists $supply_pins $name]} {
        set supply_pin $name
      } elseif {$supply_pin ne "" && [regexp {^  END (\S+)\s*$} $line -> name] && $name eq $supply_pin} {
        set supply_pin ""
      }
      if {$supply_pin ne "" && [regexp {^(\s*)PORT\s*$} $line -> indent]} {
        if {![dict exists $replaced $supply_pin]} {
          lappend output $line "$indent  LAYER M9 ;"
          foreach rect [dict get $supply_pins $supply_pin] {
            lappend output [lef_rect "$indent    " $rect $dbu]
          }
          lappend output "${indent}END"
        }
        dict incr replaced $supply_pin
        set in_port 1
        continue
      }
      if {$in_port} {
        if {[regexp {^\s*END\s*$} $line]} {
          set in_port 0
        }
        continue
      }
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      }
      if {$in_obs} {
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
      }
      if {$in_obs && $layer in {M7 M9}
          && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x1 y1 x2 y2]} {
        set rect {}
        foreach value [list $x1 $y1 $x2 $y2] {
          lappend rect [expr {round($value * $dbu)}]
        }
        if {$rect ne $die_rect} {
          stop "the bloated abstract's $layer obstruction is $x1 $y1 $x2 $y2, not the die"
        }
        if {$layer eq "M7"} {
          set left [$die xMin]
          foreach channel [concat $channels [list [list [$die xMax] [$die xMax]]]] {
            if {[lindex $channel 0] > $left} {
              lappend output [lef_rect $indent [list $left [lindex $rect 1] [lindex $channel 0] [lindex $rect 3]] $dbu]
            }
            set left [lindex $channel 1]
          }
        } else {
          foreach piece $m9_obstruction {
            lappend output [lef_rect $indent $piece $dbu]
          }
        }
        dict incr replaced $layer
        continue
      }
      lappend output $line
    }
    foreach name [concat M7 M9 [dict keys $supply_pins]] {
      if {![dict exists $replaced $name] || [dict get $replaced $name] != 1} {
        stop "expected one $name obstruction or supply port in the bloated abstract,\
          found [expr {[dict exists $replaced $name] ? [dict get $replaced $name] : 0}]"
      }
    }
    set lef [file join $::env(VIEWS_DIR) woodlark_iob.lef]
    set handle [open $lef w]
    puts -nonewline $handle [join $output \n]
    close $handle
    puts "views: lef done, $lef"
  }

  def {
    # The GDS is streamed from this DEF by the flow's own merge, as the final stage does
    read_db $database
    set def $::env(VIEWS_DEF)
    file mkdir [file dirname $def]
    write_def $def
    puts "views: def done, $def"
  }

  sdc {
    # One mode's constraints as sign-off reads them: one corner loaded with the layout's
    # parasitics, the SDC sourced from the project's root, every clock propagated. The port
    # budgets then name the register nearest the mean clock arrival at this corner, so each
    # corner gets a file of its own.
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set sdc [file join $::env(WOODLARK_ROOT) constraints woodlark_iob_$mode.sdc]
    if {![file exists $sdc]} {
      stop "constraints $sdc are missing"
    }
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $library
    }
    read_db $database
    read_spef $::env(VIEWS_SPEF)

    # at_mean_arrival in the SDC measures the tree only once it is marked as built
    set ::clock_tree_built 1
    cd $::env(WOODLARK_ROOT)
    source $sdc
    cd $work
    set_propagated_clock [all_clocks]

    # Times in ns and loads in fF, as sign-off writes the constraints it read. The project's SDC
    # follows the kit's Liberty units (ps and fF).
    set_cmd_units -time ns -capacitance fF
    set output [file join $::env(VIEWS_DIR) woodlark_iob_${mode}_$corner.sdc]
    write_sdc -no_timestamp -digits 6 $output
    puts "views: sdc $mode $corner done, $output"
  }

  timing {
    # The hand-off netlist, SPEF and one SDC read together, as a top reads them for the block.
    # The SDC written again from the timer must hold the same lines, or a name in it found
    # nothing. Their order can differ where the timer keeps objects of one command unsorted
    # (the two SRAM cells' derates).
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $library
    }
    read_verilog [file join $::env(VIEWS_DIR) woodlark_iob.v]
    link_design woodlark_iob
    read_spef [file join $::env(VIEWS_DIR) woodlark_iob.spef]
    set sdc [file join $::env(VIEWS_DIR) woodlark_iob_${mode}_$corner.sdc]
    set_cmd_units -time ns -capacitance fF
    read_sdc $sdc

    set again [file join $work timing_${mode}_$corner.sdc]
    write_sdc -no_timestamp -digits 6 $again
    set handle [open $sdc]
    set written [split [read $handle] \n]
    close $handle
    set handle [open $again]
    set read_back [split [read $handle] \n]
    close $handle
    set written [lsort $written]
    set read_back [lsort $read_back]
    if {$written ne $read_back} {
      set line 0
      while {[lindex $written $line] eq [lindex $read_back $line]} {
        incr line
      }
      stop "$mode $corner: the SDC read back differs, first in sorted line [expr {$line + 1}]:\
        [string range [lindex $written $line] 0 160] | [string range [lindex $read_back $line] 0 160]"
    }
    puts "views: $mode $corner SDC read back on the netlist with the same [llength $written] lines"
    puts [format "views: %s %s worst setup slack %.1f ps, hold %.1f ps" $mode $corner \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    puts "views: timing $mode $corner done"
  }

  readback {
    # The views as the top will read them
    read_lef -tech $::env(TECH_LEF)
    set lef [file join $::env(VIEWS_DIR) woodlark_iob.lef]
    read_lef -library $lef
    set master [[ord::get_db] findMaster woodlark_iob]
    if {$master eq "NULL"} {
      stop "no macro woodlark_iob after reading $lef"
    }
    puts [format "views: LEF macro %s, %.3f by %.3f um, %d pins" [$master getName] \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
      [llength [$master getMTerms]]]
    foreach corner {slow fast} {
      read_liberty [file join $::env(VIEWS_DIR) woodlark_iob_$corner.lib]
      set cell [get_lib_cells -quiet woodlark_iob_$corner/woodlark_iob]
      if {[llength $cell] != 1} {
        stop "no cell woodlark_iob in library woodlark_iob_$corner"
      }
      puts "views: Liberty cell woodlark_iob_$corner/woodlark_iob read"
    }
    puts "views: readback done"
  }

  default {
    stop "VIEWS_STEP must be extract, lef, def, slow, fast, sdc, timing or readback, not $step"
  }
}
