# Routing fixes on the ECO'd database: at each spot of flow/route_fix.txt where DRT's checker
# finds a violation, the spot's listed wire edits move points of one net's wire; the checker
# must then find nothing at the spot. A spot where the checker finds nothing is left as it is,
# and its edits are not made.
#
# Why edits and not a new route: a new route of the two nets at pass10-160's spot (this stage's
# first form, commit 9ee7f8b) made the router take up DRT's markers over the whole die, and it
# stopped on DRT-1231 at a new untouched register pin in each of three rounds (runs/pass10-160.rst).

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(ROUTE_FIX_STEP) eq "check"} {
  load_design 5_2_route_edited.odb 5_1_grt.sdc
} else {
  load_design 5_2_route.odb 5_1_grt.sdc
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# 'spot X Y NET...' opens a spot; 'move NET AXIS OLD NEW FROM TO' after it lists an edit of that
# spot: each point of NET's wire whose AXIS coordinate (x or y) is OLD and whose other coordinate
# lies in FROM..TO takes NEW as its AXIS coordinate. All in um.
set spots {}
set list_file [open $::env(ROUTE_FIX_LIST)]
set line_number 0
foreach line [split [read $list_file] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set kind [lindex $line 0]
  if {$kind eq "spot" && [llength $line] >= 4 && [string is double -strict [lindex $line 1]] \
        && [string is double -strict [lindex $line 2]]} {
    lappend spots [dict create x [lindex $line 1] y [lindex $line 2] nets [lrange $line 3 end] moves {}]
  } elseif {$kind eq "move" && [llength $line] == 7 && [lindex $line 2] in {x y} && [llength $spots] > 0 \
        && [string is double -strict [lindex $line 3]] && [string is double -strict [lindex $line 4]] \
        && [string is double -strict [lindex $line 5]] && [string is double -strict [lindex $line 6]]} {
    set spot [lindex $spots end]
    dict lappend spot moves [lrange $line 1 end]
    lset spots end $spot
  } else {
    utl::error FLW 993 "route_fix: cannot read line $line_number '$line' of $::env(ROUTE_FIX_LIST)"
  }
}
close $list_file
if {[llength $spots] == 0} {
  utl::error FLW 993 "route_fix: $::env(ROUTE_FIX_LIST) lists no spot"
}

# DRT's checker on a 4 um square around a spot; the markers' categories by name and count
proc route_fix_markers {block spot category} {
  set x [to_dbu [dict get $spot x]]
  set y [to_dbu [dict get $spot y]]
  set half [to_dbu 2]
  drt::check_drc -box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
    -output_file $::env(REPORTS_DIR)/$category.rpt -marker_name $category
  set found {}
  set main [$block findMarkerCategory $category]
  foreach sub [$main getMarkerCategories] {
    if {[$sub getMarkerCount] > 0} {
      lappend found "[$sub getName] [$sub getMarkerCount]"
    }
  }
  return [list [$main getMarkerCount] $found]
}

# A net's routing as write_def gives it, in elements of the form {LAYER {x y [ext]}... VIA
# {RECT dx1 dy1 dx2 dy2}}, with each '*' resolved to the coordinate before it. The database's
# decoder gives no patch rectangle here, so wires are read and written through DEF: the
# routing of a net goes out with write_def and comes back, edited, with read_def
# -floorplan_initialize from a DEF that holds that net's routing alone.
proc def_net_span {text name} {
  set start [string first "\n    - $name " $text]
  if {$start < 0} {
    utl::error FLW 992 "route_fix: net $name is not in the written DEF"
  }
  set end [string first ";" $text $start]
  return [list [expr {$start + 1}] $end]
}

proc def_routing {section name} {
  set routed [string first "+ ROUTED " $section]
  if {$routed < 0} {
    utl::error FLW 992 "route_fix: net $name has no ROUTED wiring in the written DEF"
  }
  set tokens [regexp -all -inline {\S+} [string trimright [string range $section [expr {$routed + 9}] end] "; \n"]]
  set elements {}
  set element {}
  set last {}
  set i 0
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$token eq "NEW"} {
      lappend elements $element
      set element {}
      set last {}
      incr i
    } elseif {$token eq "("} {
      set close [lsearch -start $i -exact $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      if {[llength $values] < 2 || [llength $values] > 3} {
        utl::error FLW 992 "route_fix: net $name: point '$values' not read"
      }
      foreach axis {0 1} {
        if {[lindex $values $axis] eq "*"} {
          if {$last eq ""} {
            utl::error FLW 992 "route_fix: net $name: '*' with no point before it"
          }
          lset values $axis [lindex $last $axis]
        }
      }
      foreach value $values {
        if {![string is integer -strict $value]} {
          utl::error FLW 992 "route_fix: net $name: point '$values' not read"
        }
      }
      lappend element $values
      set last $values
      set i [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      set rect [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
      if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
        utl::error FLW 992 "route_fix: net $name: RECT not read"
      }
      lappend element [list RECT {*}$rect]
      incr i 7
    } elseif {[llength $element] == 0 || [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $token] && $last ne ""} {
      # The layer, or a via after a point
      lappend element $token
      incr i
    } else {
      utl::error FLW 992 "route_fix: net $name: token '$token' of its routing not read"
    }
  }
  if {[llength $element] > 0} {
    lappend elements $element
  }
  return $elements
}

# A net's DEF statement up to its routing: its pins sorted, then the rest
proc def_net_head {text} {
  set pins [lsort [regexp -all -inline {\( [^()]* \)} $text]]
  regsub -all {\( [^()]* \)} $text {} rest
  return [list $pins [regexp -all -inline {\S+} $rest]]
}

proc def_element_text {element} {
  set words {}
  foreach item $element {
    if {[llength $item] == 1} {
      lappend words $item
    } elseif {[lindex $item 0] eq "RECT"} {
      lappend words "RECT ( [lrange $item 1 4] )"
    } else {
      lappend words "( [join $item { }] )"
    }
  }
  return [join $words " "]
}

# One edit on a routing: the points with AXIS at OLD and the other coordinate in FROM..TO move
# to NEW. Returns the routing and the number of points moved.
proc route_fix_move {elements move} {
  lassign $move name axis old new from to
  set old [to_dbu $old]
  set new [to_dbu $new]
  set from [to_dbu $from]
  set to [to_dbu $to]
  set index [expr {$axis eq "x" ? 0 : 1}]
  set other [expr {1 - $index}]
  set moved 0
  set result {}
  foreach element $elements {
    set items {}
    foreach item $element {
      if {[llength $item] >= 2 && [lindex $item 0] ne "RECT" && [lindex $item $index] == $old \
            && [lindex $item $other] >= $from && [lindex $item $other] <= $to} {
        lset item $index $new
        incr moved
      }
      lappend items $item
    }
    lappend result $items
  }
  return [list $result $moved]
}

# One edit on the database: the net's routing out by write_def, moved, back by read_def; then
# the whole DEF is written again and must equal the first outside the net, and the net's
# routing must be the edited one.
proc route_fix_edit {block move} {
  set name [lindex $move 0]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 995 "route_fix: net $name is not in the database or has no wire"
  }
  set work $::env(RESULTS_DIR)/route_fix
  file mkdir $work
  write_def $work/before.def
  set file [open $work/before.def]
  set before [read $file]
  close $file
  lassign [def_net_span $before $name] start end
  set routing [def_routing [string range $before $start $end] $name]
  lassign [route_fix_move $routing $move] edited moved
  if {$moved == 0} {
    utl::error FLW 990 "route_fix: no point of $name's wire at [lindex $move 1] = [lindex $move 2] um in\
      [lindex $move 4]..[lindex $move 5] um: the route is not the one that the edit was written for"
  }
  set file [open $work/$name.def w]
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $file "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;\nNETS 1 ;"
  puts $file "- $name + ROUTED [join [lmap element $edited { def_element_text $element }] "\n  NEW "] ;"
  puts $file "END NETS\nEND DESIGN"
  close $file
  odb::dbWire_destroy [$net getWire]
  read_def -floorplan_initialize $work/$name.def
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 987 "route_fix: $name has no wire after read_def"
  }
  write_def $work/after.def
  set file [open $work/after.def]
  set after [read $file]
  close $file
  lassign [def_net_span $after $name] after_start after_end
  if {[string range $before 0 [expr {$start - 1}]] ne [string range $after 0 [expr {$after_start - 1}]] \
        || [string range $before [expr {$end + 1}] end] ne [string range $after [expr {$after_end + 1}] end]} {
    utl::error FLW 986 "route_fix: the DEF written after the edit of $name differs outside that net"
  }
  set read_back [def_routing [string range $after $after_start $after_end] $name]
  if {[lsort $read_back] ne [lsort $edited]} {
    utl::error FLW 985 "route_fix: $name's routing read back is not the edited one"
  }
  # The net's pins, in any order (read_def gives them back in reverse), and its other properties
  set pins_before [def_net_head [string range $before $start [expr {[string first "+ ROUTED " $before $start] - 1}]]]
  set pins_after [def_net_head [string range $after $after_start [expr {[string first "+ ROUTED " $after $after_start] - 1}]]]
  if {$pins_before ne $pins_after} {
    utl::error FLW 984 "route_fix: $name's connections changed in the edit"
  }
  file delete $work/before.def $work/after.def
  utl::info FLW 989 "route_fix: $name: $moved points moved from [lindex $move 1] = [lindex $move 2] to\
    [lindex $move 3] um, [llength $edited] elements of its routing read back as edited"
}

# Two sessions (ROUTE_FIX_STEP): 'edit' checks each spot on the ECO'd database, makes the edits
# of those with a violation and writes 5_2_route_edited.odb with the list of spots edited; 'check'
# reads that database in a new session (DRT's checker keeps the design that it read first, so
# it cannot judge an edit in the session that made it), checks the edited spots, and writes
# 5_2_route.odb only if none has a marker left.
set edited_list $::env(RESULTS_DIR)/route_fix/edited.txt
set edited_odb $::env(RESULTS_DIR)/5_2_route_edited.odb
if {$::env(ROUTE_FIX_STEP) eq "edit"} {
  file delete -force $::env(RESULTS_DIR)/route_fix $edited_odb
  set edited {}
  set index 0
  foreach spot $spots {
    incr index
    lassign [route_fix_markers $block $spot route_fix_before_$index] markers found
    utl::info FLW 994 "route_fix: spot $index ([dict get $spot x] [dict get $spot y] um,\
      [dict get $spot nets]): $markers markers before ([join $found {, }])"
    if {$markers == 0} {
      puts "route_fix: spot $index has no violation, its edits are not made"
      continue
    }
    if {[llength [dict get $spot moves]] == 0} {
      utl::error FLW 988 "route_fix: spot $index has a violation and no edit"
    }
    foreach move [dict get $spot moves] {
      route_fix_edit $block $move
    }
    lappend edited $index
  }
  if {[llength $edited] == 0} {
    puts "route_fix: no listed spot has a violation, routed database kept"
  } else {
    if {![design_is_routed]} {
      utl::error FLW 997 "route_fix: the design has unrouted nets"
    }
    file mkdir [file dirname $edited_list]
    set file [open $edited_list w]
    puts $file $edited
    close $file
    write_db $edited_odb
    puts "route_fix: spots [join $edited {, }] edited, $edited_odb written"
  }
} elseif {$::env(ROUTE_FIX_STEP) eq "check"} {
  set file [open $edited_list]
  set edited [string trim [read $file]]
  close $file
  set left 0
  foreach index $edited {
    set spot [lindex $spots [expr {$index - 1}]]
    lassign [route_fix_markers $block $spot route_fix_after_$index] markers found
    utl::info FLW 998 "route_fix: spot $index ([dict get $spot x] [dict get $spot y] um):\
      $markers markers after the edit ([join $found {, }])"
    incr left $markers
  }
  if {$left > 0} {
    utl::error FLW 999 "route_fix: $left markers left at the edited spots"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  utl::error FLW 983 "route_fix: ROUTE_FIX_STEP is '$::env(ROUTE_FIX_STEP)', not edit or check"
}
puts "route_fix: done"
