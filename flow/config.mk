# Woodlark-IOB design settings for OpenROAD-flow-scripts (asap7)

WOODLARK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WOODLARK_FLOW := $(WOODLARK_ROOT)/flow
export WOODLARK_ROOT WOODLARK_FLOW

export PLATFORM        = asap7
export DESIGN_NAME     = woodlark_iob
export DESIGN_NICKNAME = woodlark_iob

export VERILOG_FILES = $(sort $(wildcard $(WOODLARK_ROOT)/rtl/*.v))
export SDC_FILE      = $(WOODLARK_ROOT)/constraints/woodlark_iob_flow.sdc
# The same file again for the hooks after the clock tree, where SDC_FILE is unset
export WOODLARK_SDC  = $(WOODLARK_ROOT)/constraints/woodlark_iob_flow.sdc

# SRAM macros, one view for both corners
WOODLARK_SRAMS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(WOODLARK_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(WOODLARK_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
# Hold margin in ps, on top of the SDC's 10 ps. Every scan link (QN to the next SI, about 30 ps at
# FF) failed a 20 ps margin by the skew between neighbours, and repair needed a buffer or more for
# each of the 25,000 links; 5 ps leaves those with real skew.
export HOLD_SLACK_MARGIN  = 5
export TNS_END_PERCENT    = 100

# Floorplan: the outline frozen with the RTL (pass6-160, where outline.tcl sized it for 52%
# utilization of the frozen netlist, 1.5 times as tall as wide: 4,009 sites by 1,207 rows)
export DIE_AREA            = 0 0 218.646 328.050
export CORE_AREA           = 1.08 1.08 217.566 326.970
export PRE_FLOORPLAN_TCL   = $(WOODLARK_FLOW)/outline.tcl
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT      = 1.5
export OUTLINE_GROWTH      = 1.12
export CORE_MARGIN_UM      = 1.08

export POST_FLOORPLAN_TCL  = $(WOODLARK_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WOODLARK_FLOW)/macros.tcl
export TAPCELL_TCL         = $(WOODLARK_FLOW)/tapcell.tcl
export PDN_TCL             = $(WOODLARK_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(WOODLARK_FLOW)/post_pdn.tcl
export LAYER_PARASITICS_FILE = $(WOODLARK_FLOW)/setRC.tcl

# Macro keep-out: pin channel on the west side and row cut on every side
export MACRO_CHANNEL_UM   = 6.0
export MACRO_ROWS_HALO_X  = 3.0
export MACRO_ROWS_HALO_Y  = 2.16
export MACRO_ROW_NORTH    = wr_table* wr_buffer*
export MACRO_ROW_SOUTH    = cpl_table* cpl_buffer*

# Power grid and M7 channels
export STRAP_PITCH_UM        = 25.0
export STRAP_WIDTH_UM        = 1.8
export STRAP_PAIR_SPACING_UM = 2.2
export BUMP_PITCH_UM         = 50.0
export BUMP_ORIGIN_UM        = 25.0
export BUMP_PAD_UM           = 16.0
export BUMP_FEEDS            = 5
export M7_CHANNEL_SHARE      = 0.3334

# Pins
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5
export PRE_IO_PLACEMENT_TCL = $(WOODLARK_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 4

# Placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TIE_SEPARATION         = 10
export POST_GLOBAL_PLACE_TCL  = $(WOODLARK_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(WOODLARK_FLOW)/scan_enable.tcl

# Clock tree: SRAM clock pins on the register tree, constraints read again after the tree
export PRE_CTS_TCL            = $(WOODLARK_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(WOODLARK_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Global route: legalizer reach for repair buffers, layer adjustments
export PRE_GLOBAL_ROUTE_TCL   = $(WOODLARK_FLOW)/pre_global_route.tcl
# No stock repair after global route. In pass2-160 it stopped twice at the same edge with
# GRT-0229 (usage 65535, a count gone below zero in the router's incremental mode). The hook after
# global route repairs on the global routes instead and routes every net again from scratch.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(WOODLARK_FLOW)/post_global_route.tcl
# Repair margins in that hook, in ps and percent. At a hold margin of 10 ps (pass5-160) the hold
# repair spent an hour on one completion buffer address pin that could not get past +0.8 ps,
# added 3,952 buffers on the way and kept 33, so hold is repaired to zero here. The slew margin
# is 25%: in pass6-160 the read data nets from the write buffer's SRAM pins to its held data
# registers were 15 to 29% slower routed than on the fresh global route (0.254 and 0.285 ns
# there, 0.327 and 0.328 ns at sign-off), and 555 pins were over 0.24 ns on that route.
export GRT_SETUP_MARGIN        = 30
export GRT_HOLD_MARGIN         = 0
export GRT_SLEW_MARGIN         = 25
# Hold uncertainty on the SRAM clock pins in that repair: the SDC's 10 ps and 25 ps for what the
# SRAM input paths lose from global route to extraction. Pass6-160 lost up to 9.4 ps there; with
# 10 ps, pass7-160's write buffer data pins still lost 10.6 ps (median) and up to 22.1 ps, and 88
# of them missed hold at FF by up to 28 ps before the ECO.
export GRT_SRAM_HOLD_UNCERTAINTY = 35

# Detailed route: the first iteration takes about 25 minutes on 8 threads and the third under 4
# (pass3-160, 71 violations left after three), so the router may go on to ten iterations; it
# stops early once no violation is left. Antennas are repaired after global route only; a repair
# after detailed route costs another whole detailed route.
export DETAILED_ROUTE_END_ITERATION ?= 10
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill: M8 joints between the SRAM row straps and the core mesh, drawn after routing
export PRE_FILLCELL_TCL = $(WOODLARK_FLOW)/row_joints.tcl

# The ECO's router works on the changed nets and on the violations left
export ECO_ROUTE_END_ITERATION ?= 4

# Rail spans whose buffers the ECO spreads over more rows, for the static drop (see there)
export ECO_SPREAD_FILE ?= $(WOODLARK_FLOW)/ir_spread.txt

# The kit gives the SRAMs as LEF and Liberty views only, with no layout: their cells stay empty
# in the GDS.
export GDS_ALLOW_EMPTY = fakeram_.*

# Routing layers: signal M2 to M7 above the cells' M1, supply alone on M8 and M9
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Local overrides for experiments, kept out of the repository
ifneq ($(FLOW_EXTRA_CONFIG),)
include $(FLOW_EXTRA_CONFIG)
endif
