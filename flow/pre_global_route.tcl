# Global route hook: wider legalizer reach for repair buffers

# repair_design puts buffers on the Steiner points of long nets, and a net that crosses an SRAM
# row can get one deep inside the row, farther than the legalizer's default reach (about 27 um)
# from any free site. The legalizer therefore looks up to 100 um away in this stage.
if {[info commands ::woodlark_detailed_placement] eq ""} {
  rename ::detailed_placement ::woodlark_detailed_placement
  proc ::detailed_placement {args} {
    ::woodlark_detailed_placement -max_displacement {100 100} {*}$args
  }
}
