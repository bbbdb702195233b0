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

# The north-west strip's row blockages leave the tree
#
# The tree builder takes each group of placement blockages as one solid area (CTS-0201 counted
# two for the strip's 96 row pieces, one each side of its tap column) and moves every buffer that
# falls inside to that area's edge. In pass7-160 the leaf buffers of the write table's and the
# write buffer's gated clocks so stood at x = 1.2 um, x = 26 to 28 um and y = 240 um, 20 to 64
# um from their registers: 111 ps of clock slew at TT on 63 pins, the earliest clock pins of the
# skew, and a cluster of BUFx24 on one spot. Only every other row of the strip is blocked, so
# the tree may use the strip as the registers do; the blockages are taken off here and put back
# in flow/post_cts.tcl before the repairs' legalization, which moves a tree buffer found on a
# blocked row to the next free row.
set ::woodlark_strip_blockages {}
set pre_cts_row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getInstance] ne "NULL" || [$blockage isSoft] || [$box getDY] > $pre_cts_row_height} {
    continue
  }
  lappend ::woodlark_strip_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 977 "pre_cts: [llength $::woodlark_strip_blockages] row blockages of the north-west strip taken off for the tree"
