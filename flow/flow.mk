# Physical flow targets, run through OpenROAD-flow-scripts

WOODLARK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WOODLARK_ROOT_DIR := $(abspath $(WOODLARK_FLOW_DIR)/..)

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(WOODLARK_ROOT_DIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/woodlark_iob/$(FLOW_VARIANT)

# Eight threads in every stage, so runs repeat exactly. DFFHQx4 has no scan
# twin, and the platform resets DONT_USE_CELLS, so the list is given here.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(WOODLARK_FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(FLOW_EXTRA_CONFIG),FLOW_EXTRA_CONFIG=$(abspath $(FLOW_EXTRA_CONFIG)))

.PHONY: place-report synth floorplan place place-gp cts grt route finish redo-floorplan redo-place redo-cts redo-grt redo-route redo-finish flow-check check-floorplan place-image

# Stages; each starts from the database that the previous one saved
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

# Fill, final report, netlist and GDS
finish:
	$(ORFS) finish

# CI's part: through global placement, whose hook runs the placement checks
place-gp:
	$(ORFS) 3_3_place_gp

redo-floorplan:
	$(ORFS) do-floorplan

redo-place:
	$(ORFS) do-place

redo-cts:
	$(ORFS) do-cts

redo-grt:
	$(ORFS) do-grt

redo-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

redo-finish:
	$(ORFS) do-finish do-gds

# Checks on saved databases. The flow's run target pipes openroad into tee,
# which hides its exit status, so a check passes only on its closing line.
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)

flow-check:
	rm -f $(FLOW_LOGS)/3_check.log
	$(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/check_place.tcl RUN_LOG_NAME_STEM=3_check \
	  CHECK_ODB=$(or $(CHECK_ODB),3_3_place_gp.odb) CHECK_SDC=$(or $(CHECK_SDC),2_floorplan.sdc) \
	  $(if $(CHECK_SDC_LOG),CHECK_SDC_LOG=$(CHECK_SDC_LOG))
	grep -q '^placement checks: 0 failed' $(FLOW_LOGS)/3_check.log

check-floorplan:
	rm -f $(FLOW_LOGS)/3_check_floorplan.log
	$(ORFS) run RUN_SCRIPT=$(WOODLARK_ROOT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_ODB=$(or $(CHECK_ODB),3_place.odb)
	grep -q '^check_floorplan: 0 failed' $(FLOW_LOGS)/3_check_floorplan.log

# Picture of the placed design
place-image:
	$(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/image.tcl RUN_LOG_NAME_STEM=3_image \
	  IMAGE_ODB=3_place.odb IMAGE_SHAPES=$(FLOW_RESULTS)/place_shapes.txt
	QT_QPA_PLATFORM=offscreen IMAGE_SHAPES=$(FLOW_RESULTS)/place_shapes.txt IMAGE_PNG=$(FLOW_RESULTS)/place.png \
	  klayout -z -r $(WOODLARK_FLOW_DIR)/image.py
	test -s $(FLOW_RESULTS)/place.png

# Timing and instance count of the placed design
place-report:
	$(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report
