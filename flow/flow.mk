# Physical flow targets, run through OpenROAD-flow-scripts

WOODLARK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WOODLARK_ROOT_DIR := $(abspath $(WOODLARK_FLOW_DIR)/..)

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(WOODLARK_ROOT_DIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/woodlark_iob/$(FLOW_VARIANT)

# Yosys 0.69 runs opt_clean and other passes on worker threads, and on this design it stopped
# with signal 11 inside OPT_CLEAN in three of about a dozen syntheses (one of three in a row
# with the default thread count), never with one thread. Every Yosys that make starts (synthesis,
# the mutant proofs, sign-off's own) therefore runs on one thread.
export YOSYS_MAX_THREADS := 1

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

.PHONY: place-report synth floorplan place place-gp cts grt route eco eco-vt eco-slew route-fix route-fix-bad scan-out-names finish redo-floorplan redo-place redo-cts redo-grt redo-route redo-finish flow-check check-floorplan place-image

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

# ECO on the routed database: extraction in a session of its own, repair on its parasitics and
# new guides, the detailed route in a third session, fill again.
# The routed database as the router left it is kept as 5_2_route_routed.odb, and the ECO
# rewrites 5_2_route.odb, from which fill, 5_route.odb and the final stage follow. The time
# line at the end of the log has the format of the ORFS stages' own, for the stage table.
ECO_LOG = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)/5_2_eco.log
ECO_EXTRACT_LOG = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)/5_2_eco_extract.log
ECO_ROUTE_LOG = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)/5_2_eco_route.log
ECO_VT_LOG = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)/5_2_eco_vt.log
ECO_SLEW_LOG = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)/5_2_eco_slew.log
ECO_SLEW_ROUTE_LOG = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)/5_2_eco_slew_route.log
STAGE_TIME = /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'

# Hold by threshold swaps on the routed database, no wire changed (flow/eco_vt.tcl), in a session
# of its own on the extraction that the ECO's route or extraction left
define eco_vt_session
rm -f $(ECO_VT_LOG)
$(STAGE_TIME) -o $(ECO_VT_LOG).time $(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/eco_vt.tcl RUN_LOG_NAME_STEM=5_2_eco_vt
cat $(ECO_VT_LOG).time >> $(ECO_VT_LOG)
rm -f $(ECO_VT_LOG).time
grep -q '^eco_vt: done' $(ECO_VT_LOG)
endef

# Slew by resizing drivers on the routed database (flow/eco_slew.tcl), then a route of the nets on
# their pins alone (flow/eco_route.tcl on its database), each in a session of its own (make
# eco-slew only)
define eco_slew_session
rm -f $(ECO_SLEW_LOG) $(ECO_SLEW_ROUTE_LOG)
$(STAGE_TIME) -o $(ECO_SLEW_LOG).time $(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/eco_slew.tcl RUN_LOG_NAME_STEM=5_2_eco_slew
cat $(ECO_SLEW_LOG).time >> $(ECO_SLEW_LOG)
rm -f $(ECO_SLEW_LOG).time
grep -q '^eco_slew: done' $(ECO_SLEW_LOG)
if [ -f $(FLOW_RESULTS)/5_2_eco_slew.odb ]; then \
  ECO_ROUTE_INPUT=5_2_eco_slew.odb $(STAGE_TIME) -o $(ECO_SLEW_ROUTE_LOG).time $(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_slew_route && \
  cat $(ECO_SLEW_ROUTE_LOG).time >> $(ECO_SLEW_ROUTE_LOG) && rm -f $(ECO_SLEW_ROUTE_LOG).time && \
  grep -q '^eco_route: done' $(ECO_SLEW_ROUTE_LOG); \
else echo "not run: no driver resized" > $(ECO_SLEW_ROUTE_LOG); fi
endef

eco:
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_routed.odb
	mkdir -p $(dir $(ECO_LOG))
	rm -f $(ECO_EXTRACT_LOG) $(ECO_LOG) $(ECO_ROUTE_LOG) $(FLOW_RESULTS)/5_eco.spef $(FLOW_RESULTS)/5_2_eco_repaired.odb
	$(STAGE_TIME) -o $(ECO_EXTRACT_LOG).time $(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	cat $(ECO_EXTRACT_LOG).time >> $(ECO_EXTRACT_LOG)
	rm -f $(ECO_EXTRACT_LOG).time
	grep -q '^eco_extract: done' $(ECO_EXTRACT_LOG)
	$(STAGE_TIME) -o $(ECO_LOG).time $(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	cat $(ECO_LOG).time >> $(ECO_LOG)
	rm -f $(ECO_LOG).time
	grep -q '^eco: done' $(ECO_LOG)
	if [ -f $(FLOW_RESULTS)/5_2_eco_repaired.odb ]; then \
	  $(STAGE_TIME) -o $(ECO_ROUTE_LOG).time $(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route && \
	  cat $(ECO_ROUTE_LOG).time >> $(ECO_ROUTE_LOG) && rm -f $(ECO_ROUTE_LOG).time && \
	  grep -q '^eco_route: done' $(ECO_ROUTE_LOG); \
	else grep -q '^eco: nothing to repair' $(ECO_LOG) && echo "not run: the ECO found nothing to repair" > $(ECO_ROUTE_LOG); fi
	$(eco_vt_session)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The slew step and the threshold swaps after it, on the ECO'd database (kept as
# 5_2_route_before_slew.odb), then fill again. Not part of make eco: on pass12-160's second ECO
# the route of the resized buffer's nets stopped at 146 violations (shorts and spacing on M1 to
# M4), since the larger cell was placed over the wires of nets that keep them.
eco-slew:
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_before_slew.odb
	$(eco_slew_session)
	$(eco_vt_session)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The threshold swaps alone, on the ECO'd database (kept as 5_2_route_before_vt.odb), then fill again:
# for an ECO whose route finished before the step was part of make eco
eco-vt:
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_before_vt.odb
	$(eco_vt_session)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Routing fixes on the ECO'd database at the spots of flow/route_fix.txt: wire edits at each spot
# where DRT's checker finds a violation, in one session, checked in a second (see
# flow/route_fix.tcl), then fill again. The ECO'd database is kept as 5_2_route_eco.odb. With
# no listed spot in violation, 5_2_route.odb is kept as it is. The listed edit belongs to
# pass10-160's route (commit 2d3b946), so make signoff no longer runs this stage.
ROUTE_FIX_LOG = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)/5_2_route_fix.log
ROUTE_FIX_CHECK_LOG = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)/5_2_route_fix_check.log
ROUTE_FIX_SPOTS ?= $(WOODLARK_FLOW_DIR)/route_fix.txt

route-fix:
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_eco.odb
	mkdir -p $(dir $(ROUTE_FIX_LOG))
	rm -f $(ROUTE_FIX_LOG) $(ROUTE_FIX_CHECK_LOG) $(FLOW_RESULTS)/5_2_route_edited.odb
	ROUTE_FIX_STEP=edit ROUTE_FIX_LIST=$(abspath $(ROUTE_FIX_SPOTS)) $(STAGE_TIME) -o $(ROUTE_FIX_LOG).time \
	  $(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix
	cat $(ROUTE_FIX_LOG).time >> $(ROUTE_FIX_LOG)
	rm -f $(ROUTE_FIX_LOG).time
	grep -q '^route_fix: done' $(ROUTE_FIX_LOG)
	if [ -f $(FLOW_RESULTS)/5_2_route_edited.odb ]; then \
	  ROUTE_FIX_STEP=check ROUTE_FIX_LIST=$(abspath $(ROUTE_FIX_SPOTS)) $(STAGE_TIME) -o $(ROUTE_FIX_CHECK_LOG).time \
	    $(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix_check && \
	  cat $(ROUTE_FIX_CHECK_LOG).time >> $(ROUTE_FIX_CHECK_LOG) && rm -f $(ROUTE_FIX_CHECK_LOG).time && \
	  grep -q '^route_fix: done' $(ROUTE_FIX_CHECK_LOG) && \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc; \
	else grep -q '^route_fix: no listed spot has a violation' $(ROUTE_FIX_LOG) && \
	  echo "not run: no listed spot has a violation" > $(ROUTE_FIX_CHECK_LOG); fi

# The route fix's check on a bad edit (tests/route_fix/bad_move.txt) in a scratch variant made from
# the ECO'd database (5_2_route_eco.odb, which make route-fix keeps): the check session must find
# markers at the spot and stop before it writes a database.
ROUTE_FIX_BAD = route_fix_bad
ROUTE_FIX_BAD_RESULTS = $(FLOW_WORK)/results/asap7/woodlark_iob/$(ROUTE_FIX_BAD)
ROUTE_FIX_BAD_LOGS = $(FLOW_WORK)/logs/asap7/woodlark_iob/$(ROUTE_FIX_BAD)

route-fix-bad:
	test -f $(FLOW_RESULTS)/5_2_route_eco.odb || { echo "route-fix-bad: $(FLOW_RESULTS)/5_2_route_eco.odb not found (make route-fix keeps it)"; exit 1; }
	rm -rf $(ROUTE_FIX_BAD_RESULTS) $(ROUTE_FIX_BAD_LOGS) $(FLOW_WORK)/reports/asap7/woodlark_iob/$(ROUTE_FIX_BAD)
	mkdir -p $(ROUTE_FIX_BAD_RESULTS)
	cp $(FLOW_RESULTS)/5_2_route_eco.odb $(ROUTE_FIX_BAD_RESULTS)/5_2_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ROUTE_FIX_BAD_RESULTS)/
	if $(MAKE) --no-print-directory route-fix FLOW_VARIANT=$(ROUTE_FIX_BAD) ROUTE_FIX_SPOTS=tests/route_fix/bad_move.txt; then \
	  echo "route-fix-bad: the bad edit was not caught"; exit 1; fi
	grep -q 'FLW-0999.*markers left at the edited spots' $(ROUTE_FIX_BAD_LOGS)/5_2_route_fix_check.log
	test ! -f $(ROUTE_FIX_BAD_RESULTS)/5_3_fillcell.odb
	@echo "route-fix-bad: pass, the check session found the bad edit's markers and wrote no database"
	rm -rf $(ROUTE_FIX_BAD_RESULTS)

# Net names of the scan output buffers on a final database made before the fix in
# flow/scan_ports.tcl (pass4-160); a database from the current flow needs nothing here.
scan-out-names:
	$(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/scan_out_names.tcl RUN_LOG_NAME_STEM=6_scan_out_names
	grep -q '^scan_out_names: done' $(FLOW_WORK)/logs/asap7/woodlark_iob/$(FLOW_VARIANT)/6_scan_out_names.log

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

# Checks on saved databases. Each passes only on its closing line in the log.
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

# Checks on the routed design: clk skew at both corners, and utilization, aspect
# and SLVT share. Logs and scratch files go to CHECK_DIR, never into the flow's
# folders, so the checks can run beside a flow run.
CHECK_DIR ?= $(WOODLARK_ROOT_DIR)/build/checks
CHECK_THREADS ?= 4
CHECK_FOLDER = $(abspath $(CHECK_DIR))
CHECK_ROUTED_ODB = $(or $(CHECK_ODB),6_final.odb)
CHECK_RUN = $(ORFS) NUM_CORES=$(CHECK_THREADS) LOG_DIR=$(CHECK_FOLDER) CHECK_DIR=$(CHECK_FOLDER) run

.PHONY: check-skew check-routed check-skew-bad check-routed-bad

check-skew:
	rm -f $(CHECK_FOLDER)/check_skew.log
	$(CHECK_RUN) RUN_SCRIPT=$(WOODLARK_ROOT_DIR)/scripts/check_skew.tcl RUN_LOG_NAME_STEM=check_skew \
	  CHECK_ODB=$(CHECK_ROUTED_ODB) $(if $(CHECK_SPEF),CHECK_SPEF=$(abspath $(CHECK_SPEF)))
	grep -q '^check_skew: 0 failed' $(CHECK_FOLDER)/check_skew.log

check-routed:
	rm -f $(CHECK_FOLDER)/check_routed.log
	$(CHECK_RUN) RUN_SCRIPT=$(WOODLARK_ROOT_DIR)/scripts/check_routed.tcl RUN_LOG_NAME_STEM=check_routed \
	  CHECK_ODB=$(CHECK_ROUTED_ODB)
	grep -q '^check_routed: 0 failed' $(CHECK_FOLDER)/check_routed.log

# The same checks on scratch copies of the database with faults put in. The
# check's own exit status is ignored there, and the target passes only if its
# log shows every fault caught, so a check that cannot fail shows here.
check-skew-bad:
	rm -f $(CHECK_FOLDER)/skew_fault.odb $(CHECK_FOLDER)/skew_fault.log $(CHECK_FOLDER)/check_skew_fault.log
	$(CHECK_RUN) RUN_SCRIPT=$(WOODLARK_ROOT_DIR)/scripts/layout_faults.tcl RUN_LOG_NAME_STEM=skew_fault \
	  CHECK_ODB=$(CHECK_ROUTED_ODB) FAULT=skew FAULT_ODB=$(CHECK_FOLDER)/skew_fault.odb
	test -s $(CHECK_FOLDER)/skew_fault.odb
	-$(CHECK_RUN) RUN_SCRIPT=$(WOODLARK_ROOT_DIR)/scripts/check_skew.tcl RUN_LOG_NAME_STEM=check_skew_fault \
	  CHECK_ODB=$(CHECK_FOLDER)/skew_fault.odb $(if $(CHECK_SPEF),CHECK_SPEF=$(abspath $(CHECK_SPEF)))
	@log=$(CHECK_FOLDER)/check_skew_fault.log; \
	  flop=$$(sed -n 's/^fault: 12 buffers in front of //p' $(CHECK_FOLDER)/skew_fault.log); \
	  test -n "$$flop" || { echo "check-skew-bad: no fault was put in"; exit 1; }; \
	  grep -q '^FAIL skew_slow: ' $$log && grep -q '^FAIL skew_fast: ' $$log && \
	  test "$$(grep -c "^  latest .* $$flop\$$" $$log)" -eq 2 || \
	  { echo "check-skew-bad: the delayed clock pin $$flop was not caught at both corners"; exit 1; }; \
	  echo "check-skew-bad: pass, $$flop caught at both corners"

check-routed-bad:
	rm -f $(CHECK_FOLDER)/routed_fault.odb $(CHECK_FOLDER)/check_routed_fault.log
	$(CHECK_RUN) RUN_SCRIPT=$(WOODLARK_ROOT_DIR)/scripts/layout_faults.tcl RUN_LOG_NAME_STEM=routed_fault \
	  CHECK_ODB=$(CHECK_ROUTED_ODB) FAULT=routed FAULT_ODB=$(CHECK_FOLDER)/routed_fault.odb
	test -s $(CHECK_FOLDER)/routed_fault.odb
	-$(CHECK_RUN) RUN_SCRIPT=$(WOODLARK_ROOT_DIR)/scripts/check_routed.tcl RUN_LOG_NAME_STEM=check_routed_fault \
	  CHECK_ODB=$(CHECK_FOLDER)/routed_fault.odb
	@log=$(CHECK_FOLDER)/check_routed_fault.log; \
	  for item in utilization aspect slvt_share; do \
	    grep -q "^FAIL $$item: " $$log || { echo "check-routed-bad: $$item was not caught"; exit 1; }; \
	  done; \
	  echo "check-routed-bad: pass, utilization, aspect and SLVT share caught"

# Picture of the placed design
place-image:
	$(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/image.tcl RUN_LOG_NAME_STEM=3_image \
	  IMAGE_ODB=3_place.odb IMAGE_SHAPES=$(FLOW_RESULTS)/place_shapes.txt
	QT_QPA_PLATFORM=offscreen klayout -b -r $(WOODLARK_FLOW_DIR)/image.py \
	  -rd shapes=$(FLOW_RESULTS)/place_shapes.txt -rd png=$(FLOW_RESULTS)/place.png
	test -s $(FLOW_RESULTS)/place.png

# Pictures for the run records: the routed layout, and the congestion that the
# global router saved. Both read the database in a plain openroad, so that the
# exit status holds, and write only to IMAGE_DIR and runs/.
IMAGE_DIR ?= $(WOODLARK_ROOT_DIR)/build/pictures
IMAGE_ODB ?= 6_final.odb
CONGESTION_ODB ?= 5_1_grt.odb
IMAGE_FOLDER = $(abspath $(IMAGE_DIR))
image_database = $(if $(filter /%,$(1)),$(1),$(FLOW_RESULTS)/$(1))
IMAGE_OPENROAD = openroad -exit -no_init -no_splash -threads 1
IMAGE_KLAYOUT = QT_QPA_PLATFORM=offscreen klayout -b

.PHONY: layout-image congestion-image pictures-bad

layout-image:
	mkdir -p $(IMAGE_FOLDER)
	IMAGE_ODB=$(call image_database,$(IMAGE_ODB)) IMAGE_SHAPES=$(IMAGE_FOLDER)/layout_shapes.txt \
	  $(IMAGE_OPENROAD) $(WOODLARK_FLOW_DIR)/image.tcl
	$(IMAGE_KLAYOUT) -r $(WOODLARK_FLOW_DIR)/image.py -rd shapes=$(IMAGE_FOLDER)/layout_shapes.txt \
	  -rd png=$(WOODLARK_ROOT_DIR)/runs/layout.png

congestion-image:
	mkdir -p $(IMAGE_FOLDER)
	CONGESTION_ODB=$(call image_database,$(CONGESTION_ODB)) CONGESTION_DATA=$(IMAGE_FOLDER)/congestion.txt \
	  $(IMAGE_OPENROAD) $(WOODLARK_FLOW_DIR)/congestion.tcl
	set -o pipefail; $(IMAGE_KLAYOUT) -r $(WOODLARK_FLOW_DIR)/congestion.py -rd data=$(IMAGE_FOLDER)/congestion.txt \
	  -rd png=$(WOODLARK_ROOT_DIR)/runs/congestion.png | tee $(IMAGE_FOLDER)/congestion_table.txt

# Both scripts on small cases and on damaged inputs, which must stop them
pictures-bad:
	PICTURES_WORK=$(IMAGE_FOLDER) UNROUTED_ODB=$(FLOW_RESULTS)/4_cts.odb $(WOODLARK_ROOT_DIR)/scripts/pictures_bad.sh

# Timing and instance count of the placed design
place-report:
	$(ORFS) run RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report
