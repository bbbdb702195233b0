# Port buffers on the scan ports, after stitching
#
# The flow buffers the ports before global placement, when scan_in and scan_out are still
# unconnected, so the stitched chains meet the ports bare. Each scan_in gets a buffer between the
# port and its first SI, and each scan_out a buffer between the last flop's QN (which also feeds
# the flop's own logic) and the port. The buffers start at their port. They are not marked
# dont_touch, because repair_design must be free to buffer the long QN net in front of them.

set ::scan_ports_block [ord::get_db_block]
set scan_ports_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$scan_ports_master eq "NULL"} {
  utl::error FLW 930 "scan_ports: BUFx2_ASAP7_75t_R not found"
}

proc scan_ports_place {inst bterm} {
  set core [$::scan_ports_block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set scan_ports_count 0
foreach bterm [$::scan_ports_block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> side index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    utl::error FLW 931 "scan_ports: $name is not stitched"
  }
  set buffer [odb::dbInst_create $::scan_ports_block $scan_ports_master "scan_${side}_buf_$index"]
  set inner [odb::dbNet_create $::scan_ports_block "scan_${side}_chain_$index"]
  if {$side eq "in"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # QN and its functional loads move to the new net, so that the port's net keeps the port's
    # name. Moving the port instead left a net named scan_out[i] off the port, and the netlist
    # written from the database then joined it to the port (pass4-160).
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  scan_ports_place $buffer $bterm
  incr scan_ports_count
}
if {$scan_ports_count != 32} {
  utl::error FLW 932 "scan_ports: $scan_ports_count scan ports buffered, 32 expected"
}
global_connect
utl::info FLW 933 "scan_ports: $scan_ports_count scan port buffers"
