# Net names of the scan output buffers on a final database made before the fix in scan_ports.tcl
#
# There the port scan_out[i] hung on scan_out_chain_i while the last flop's QN net kept the name
# scan_out[i], and write_verilog then tied that net to the port as well (two drivers, and a loop
# through the buffer). The two nets swap names here, and a QN segment that kept the old name gets
# a new one, so that only the port's net carries the port's name, as scan_ports.tcl now ensures.
# Connections, placement and wires are not touched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

set renamed 0
for {set index 0} {$index < 16} {incr index} {
  set buffer [$block findInst "scan_out_buf_$index"]
  if {$buffer eq "NULL"} {
    utl::error FLW 950 "scan_out_names: scan_out_buf_$index not found"
  }
  set qn_net [[$buffer findITerm A] getNet]
  set port_net [[$buffer findITerm Y] getNet]
  set port [$block findBTerm "scan_out\[$index\]"]
  if {[$port getNet] ne $port_net} {
    utl::error FLW 951 "scan_out_names: scan_out\[$index\] is not on the buffer's output"
  }
  if {[$port_net getName] eq "scan_out\[$index\]"} {
    continue
  }
  $qn_net rename "scan_out_qn_swap_$index"
  $port_net rename "scan_out\[$index\]"
  $qn_net rename "scan_out_chain_$index"
  incr renamed
}
# Repair buffers on the long QN nets split them, and the segment nearest the flop kept the old
# name as well
foreach net [$block getNets] {
  if {[regexp {^scan_out\[(\d+)\]$} [$net getName] -> index] && ![llength [$net getBTerms]]} {
    $net rename "scan_out_q_$index"
    incr renamed
  }
}
utl::info FLW 952 "scan_out_names: $renamed scan output nets renamed"

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "scan_out_names: done"
