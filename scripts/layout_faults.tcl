# Scratch copy of a database with faults that the layout checks must catch

set database $::env(CHECK_ODB)
if {[file pathtype $database] ne "absolute"} {
  set database [file join $::env(RESULTS_DIR) $database]
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set fault $::env(FAULT)

switch $fault {
  skew {
    # Twelve buffers in front of the clock pin of one clk scan flop, some 250 ps at SS. The
    # flop is the first one met going down the tree from the clk port, so it is in the clk domain.
    set flop ""
    set queue [list [[$block findBTerm clk] getNet]]
    set seen [dict create]
    while {$flop eq "" && [llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"
            && [regexp {^[A-Za-z0-9_.]+$} [$inst getName]]} {
          set flop $inst
          break
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$flop eq ""} {
      error "no scan flop found below the clk port"
    }
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
    lassign [$flop getLocation] x y
    $clock_pin disconnect
    for {set k 0} {$k < 12} {incr k} {
      set buffer [odb::dbInst_create $block $buffer_master skew_fault_buffer_$k]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block skew_fault_net_$k]
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    puts "fault: 12 buffers in front of [$flop getName]/CLK"
  }
  routed {
    # Every cell that has an SLVT twin takes it, the SRAMs go, and the die grows 10% wider
    set swapped 0
    set srams {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend srams $inst
      } elseif {[$master getType] eq "CORE" && [regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr swapped
        }
      }
    }
    foreach inst $srams {
      odb::dbInst_destroy $inst
    }
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]
    puts "fault: $swapped cells made SLVT, [llength $srams] SRAMs removed, die 10% wider"
  }
  default {
    error "FAULT must be skew or routed, not $fault"
  }
}

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
puts "fault copy: $::env(FAULT_ODB)"
