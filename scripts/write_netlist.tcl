# Gate-level netlist of a database, without the cells that have no logic (taps, fillers, decaps)

read_db $::env(CHECK_ODB)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT)"
