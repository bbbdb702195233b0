# Clock tree hook, before: the SRAM clock pins leave the clock net
#
# The tree builder would put the ten SRAMs on a macro tree of their own, clocked well ahead of the
# flops. Their clock pins are taken off here and hung on the register tree after it is built
# (flow/post_cts.tcl), so that each SRAM is clocked like the flops around it.

set ::woodlark_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 970 "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::woodlark_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
if {![llength $::woodlark_sram_clocks]} {
  utl::error FLW 971 "pre_cts: no SRAM found"
}
utl::info FLW 972 "pre_cts: [llength $::woodlark_sram_clocks] SRAM clock pins taken off for the tree"
