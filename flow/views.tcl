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

    # Layout facts for the checker
    set facts [open [file join $work layout.txt] w]
    puts $facts "dbu [$block getDbUnitsPerMicron]"
    puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach channel $channels {
      puts $facts "channel $channel"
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
    set dbu [$block getDbUnitsPerMicron]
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

    # M7 obstruction: the whole die but the channels
    set handle [open $bloated]
    set lines [split [read $handle] \n]
    close $handle
    set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set output {}
    set in_obs 0
    set layer ""
    set replaced 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      }
      if {$in_obs} {
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
      }
      if {$in_obs && $layer eq "M7"
          && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x1 y1 x2 y2]} {
        set rect {}
        foreach value [list $x1 $y1 $x2 $y2] {
          lappend rect [expr {round($value * $dbu)}]
        }
        if {$rect ne $die_rect} {
          stop "the bloated abstract's M7 obstruction is $x1 $y1 $x2 $y2, not the die"
        }
        set left [$die xMin]
        foreach channel [concat $channels [list [list [$die xMax] [$die xMax]]]] {
          if {[lindex $channel 0] > $left} {
            lappend output "${indent}RECT  [microns $left $dbu] $y1 [microns [lindex $channel 0] $dbu] $y2 ;"
          }
          set left [lindex $channel 1]
        }
        incr replaced
        continue
      }
      lappend output $line
    }
    if {$replaced != 1} {
      stop "expected one M7 obstruction in the bloated abstract, found $replaced"
    }
    set lef [file join $::env(VIEWS_DIR) woodlark_iob.lef]
    set handle [open $lef w]
    puts -nonewline $handle [join $output \n]
    close $handle
    puts "views: lef done, $lef"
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
    stop "VIEWS_STEP must be extract, slow, fast, lef or readback, not $step"
  }
}
