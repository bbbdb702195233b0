# Global route hook, after: repair on global-route parasitics, then a fresh global route
#
# The stock repair after global route runs inside the router's incremental mode, which stopped
# pass2-160 twice with GRT-0229, so the flow skips it (SKIP_INCREMENTAL_REPAIR). Without any
# repair here, pass3-160 lost 90 ps of setup between the clock tree's placement estimate and
# global route, and kept it to the end (-88 ps at global route, -92 ps extracted). So the repair
# runs here on the global routes, the cells are legalized, and every net is routed again from
# scratch, with new pin access for the moved cells. The guides are then written again.

proc post_grt_report {label} {
  puts "post_grt: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

estimate_parasitics -global_routing
post_grt_report "before repair"

# Margins above the flow's own, since the fresh global route and extraction
# cost pass4-160 55 ps of setup and 25 ps of hold (and 22 slew misses) after
# this repair had closed both on global-route parasitics. At a hold margin of
# 20 ps, 26,238 endpoints fell short, most of them scan links, and the repair
# was still adding two buffers a second after 950. At 10 ps (pass5-160) one SRAM
# address pin stayed short and the repair ran an hour, so the margin is now 0.
log_cmd repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
estimate_parasitics -global_routing

# Extra hold margin at the SRAM inputs
#
# An SRAM input needs 50 ps of hold, so its data path carries 80 to 95 ps at FF, and global-route
# parasitics overstate that path. In pass6-160 they gave signal nets 23% more wire capacitance than
# extraction did, and the completion table's address and data pins lost 3 to 9 ps of hold between
# this repair and sign-off, nearly all of it in the data path. A larger hold uncertainty on the SRAM
# clock pins makes the repair leave that much slack at the SRAM inputs alone. A pin uncertainty
# replaces the clock's, so GRT_SRAM_HOLD_UNCERTAINTY is the SDC's 10 ps plus the margin.
set post_grt_sram_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend post_grt_sram_pins $pin
  }
}
if {![llength $post_grt_sram_pins]} {
  error "post_grt: no SRAM clock pin found for the hold margin"
}
set_clock_uncertainty -hold $::env(GRT_SRAM_HOLD_UNCERTAINTY) $post_grt_sram_pins
puts "post_grt: hold uncertainty $::env(GRT_SRAM_HOLD_UNCERTAINTY) ps on [llength $post_grt_sram_pins] SRAM clock pins"

log_cmd repair_timing -verbose -setup_margin $::env(GRT_SETUP_MARGIN) -hold_margin $::env(GRT_HOLD_MARGIN)

# The saved constraints keep the SDC's uncertainty only
unset_clock_uncertainty -hold $post_grt_sram_pins

set post_grt_result [catch { detailed_placement } post_grt_message]
if {$post_grt_result != 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "Detailed placement failed after the repair on global routes: $post_grt_message"
}
check_placement -verbose

grt::clear_route_guides
log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
post_grt_report "after repair and a fresh global route"
write_guides $::env(RESULTS_DIR)/route.guide
