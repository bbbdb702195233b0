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

# Layer adjustments. Pass1-160 ran global route with the platform's 0.25 on every layer: M2 and
# M3 carried 60% of the wire (M3 40% of its derated capacity, M6 11%, M7 3.5%), and 93% of the
# violations after the second detailed routing iteration were on M2 and M3, almost all shorts on
# M3. Derating M2 and M3 further sends the router's longer connections up to M4 to M7.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25
