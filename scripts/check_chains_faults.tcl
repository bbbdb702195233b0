# Self-test of scripts/check_chains.tcl, with one fault put into the database in memory

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Flop names by chain, from the list of the unmodified database
set chain_flops [dict create]
set channel [open $::env(FAULT_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    dict set chain_flops $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chain_flops $index $name
  }
}
close $channel

proc flop {chain position} {
  global block chain_flops
  set name [lindex [dict get $chain_flops $chain] $position]
  set inst [$block findInst $name]
  if {$name eq "" || $inst eq "NULL"} {
    error "no flop at position $position of chain $chain"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

set fault $::env(CHAIN_FAULT)
switch $fault {
  cut {
    reconnect [flop 2 10] SI NULL
  }
  fork {
    reconnect [flop 3 20] SI [pin_net [flop 4 40] QN]
  }
  loop {
    # A second driver on a chain net closes the chain on itself
    reconnect [flop 5 30] QN [pin_net [flop 5 10] SI]
  }
  clock {
    reconnect [flop 7 50] CLK [pin_net [flop 15 5] CLK]
  }
  enable {
    reconnect [flop 6 60] SE NULL
  }
  sync {
    set last [flop 8 end]
    if {![$last rename "chain_fault_sync.stage1"]} {
      error "cannot rename [$last getName]"
    }
  }
  extra {
    set model [flop 9 0]
    set extra [odb::dbInst_create $block [$model getMaster] chain_fault_extra]
    foreach pin {CLK SE D} {
      [$extra findITerm $pin] connect [pin_net $model $pin]
    }
  }
  short {
    set bypass [pin_net [flop 10 99] QN]
    reconnect [flop 10 100] SI NULL
    reconnect [flop 10 102] SI $bypass
  }
  default {
    error "unknown fault $fault"
  }
}
puts "fault $fault put into [$block getName]"

source [file join [file dirname [info script]] check_chains.tcl]
