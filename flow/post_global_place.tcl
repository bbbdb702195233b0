# Global placement hook: scan chains stitched by placement, port buffers, then the placement checks
source $::env(WOODLARK_ROOT)/scripts/scan_stitch.tcl
source $::env(WOODLARK_FLOW)/scan_ports.tcl
source $::env(WOODLARK_FLOW)/check_place.tcl
