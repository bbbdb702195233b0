# woodlark_iob, constraints for the physical flow
#
# The functional constraints with scan_en left free, so that the shift paths from each scan flop's
# QN to the next one's SI get hold repair at every stage beside the functional paths. Sign-off
# holds scan_en by case analysis in each of its modes (func and shift SDC). Here scan_en is timed
# from clk at the functional period with no outside delay, which is tighter than the shift mode's
# 6 ns for its tree.

set flow_constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $flow_constraints_dir woodlark_iob_func.sdc]] && [info exists ::env(WOODLARK_ROOT)]} {
    set flow_constraints_dir [file join $::env(WOODLARK_ROOT) constraints]
}
source [file join $flow_constraints_dir woodlark_iob_func.sdc]

unset_case_analysis [get_ports scan_en]
set scan_enable_outside [at_mean_arrival clk]
set_input_delay {*}$scan_enable_outside -max 0 [get_ports scan_en]
set_input_delay {*}$scan_enable_outside -min 0 [get_ports scan_en]
