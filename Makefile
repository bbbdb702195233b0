# Woodlark-IOB: build, checks and hand-off views

SHELL := /bin/bash
CONFIG := signoff/woodlark_iob.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/views.mk

.PHONY: test bench function early model signoff signoff-checks help fourstate fourstate-bad ir-map ir-map-bad

help:
	@echo "make test       checks that CI runs (bench, coverage, mutants, four-state, flow through global placement, early sign-off, floorplan and chains)"
	@echo "make bench      testbench runs on the RTL through signoff"
	@echo "make model      Murphi ordering models (rumur; outside CI)"
	@echo "make fourstate  four-state simulation (Icarus): no control output unknown after reset"
	@echo "make fourstate-bad   the same with tlp_rx_valid left undriven, which must fail"
	@echo "make synth floorplan place   flow stages, each from the last saved database"
	@echo "make signoff    everything from a clean checkout to GDS with the ECO, the whole sign-off (recorded in runs/signoff.csv), the project checks and the stage times (build/stage_times.rst)"
	@echo "make signoff-checks   the sign-off run, the project checks and the stage table of make signoff, on the final database already built (SIGNOFF_RELEASE=--release: the release bars, in place of the record)"
	@echo "make eco        timing ECO on the routed database (in make signoff)"
	@echo "make eco-vt     the ECO's last step alone: hold by threshold swaps on the ECO'd database, no wire changed, then fill again"
	@echo "make route-fix  wire edits at the spots of flow/route_fix.txt where DRT's checker finds a violation on the ECO'd database, checked in a new session (written for pass10-160's route; not in make signoff)"
	@echo "make route-fix-bad   the route fix with a bad edit (tests/route_fix/bad_move.txt) on a copy of the ECO'd database, whose check must stop it"
	@echo "make ir-map     IR drop map of the sign-off run (IR_DIR=$(IR_DIR)) in $(IR_MAP)"
	@echo "make ir-map-bad the map on its small case, then on damaged copies that must stop it"
	@echo "make check-chains   scan chain rules on CHECK_ODB (default 6_final.odb)"
	@echo "make scan-shift     shift simulation through every chain of NETLIST (default 6_final.v)"
	@echo "make scan-netlist   netlist of CHECK_ODB in build/scan, for scan-shift before 6_final.v exists"
	@echo "make check-chains-bad, make scan-shift-bad   both checks on broken copies, which must fail"
	@echo "make check-skew     clk skew at the slow and fast corners on CHECK_ODB (default 6_final.odb), extracted or CHECK_SPEF"
	@echo "make check-routed   utilization, aspect and SLVT share of CHECK_ODB (default 6_final.odb)"
	@echo "make check-skew-bad, make check-routed-bad   both checks on scratch copies with faults, which they must catch"
	@echo "make views      GDS, LEF, Liberty (SS, FF), netlist and chains, SPEF and SDC (func, shift) of VIEWS_ODB (default 6_final.odb) in build/views, checked"
	@echo "make views-bad  the views' checker on damaged copies, which it must fail"
	@echo "make netlist-compare, make netlist-compare-bad   connectivity of an ECO'd netlist (COMPARE_NEW) against the one before (COMPARE_REF)"
	@echo "make spef-retap-test  the ECO's SPEF edit for a moved SRAM clock tap on a small case, and moves with faults that it must refuse"
	@echo "make mutant-proofs   equivalence proofs (sby) of the mutants that no bench run can reach"
	@echo "make mutant-proofs-bad   the same proofs on non-equivalent twins, which must fail"

# Testbench, coverage-free function checks and mutants
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Mutants that survive the bench, each proved equivalent to the RTL under the interface's input
# rules (tests/mutants, runs/function.rst); the twins are near misses that the proofs must reject
.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	python3 tests/mutants/prove.py

mutant-proofs-bad:
	python3 tests/mutants/prove.py --bad

# Connectivity of an ECO'd netlist against the netlist before the ECO: only new non-inverting
# buffers and cells of the same function may differ. It stood in for sign-off's rtl check while
# that check failed on pass7e-160's netlist; signoff 1.6d passes it there.
.PHONY: netlist-compare netlist-compare-bad
COMPARE_REF ?= build/flow/results/asap7/woodlark_iob/pass7/6_final.v
COMPARE_NEW ?= $(FLOW_RESULTS)/6_final.v

netlist-compare:
	python3 scripts/netlist_compare.py $(COMPARE_REF) $(COMPARE_NEW)

netlist-compare-bad:
	scripts/netlist_compare_bad.sh $(COMPARE_REF) $(COMPARE_NEW)

# The ECO's SPEF edit for a moved SRAM clock tap (flow/spef_retap.py), on a small SPEF
.PHONY: spef-retap-test
spef-retap-test:
	python3 tests/spef_retap/test.py

# Constraints and taps on the globally placed database
early: place-gp
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

model:
	$(MAKE) -C model

# Four-state reset simulation. The clock gate wrapper needs the kit's ICG model, which is
# read in place as a library, so only the cells that the design uses are compiled.
FOURSTATE_DIR = build/fourstate
FOURSTATE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOURSTATE_SOURCES = tb/fourstate/woodlark_iob_fourstate.sv $(sort $(wildcard rtl/*.v)) \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
FOURSTATE_COMPILE = TMPDIR=/tmp iverilog -g2012 -s woodlark_iob_fourstate -l $(FOURSTATE_CELLS)

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	$(FOURSTATE_COMPILE) -o $(FOURSTATE_DIR)/good.vvp $(FOURSTATE_SOURCES) > $(FOURSTATE_DIR)/good_compile.log 2>&1 || \
	  { cat $(FOURSTATE_DIR)/good_compile.log; exit 1; }
	timeout 120 vvp -n $(FOURSTATE_DIR)/good.vvp > $(FOURSTATE_DIR)/good.log 2>&1; status=$$?; \
	  cat $(FOURSTATE_DIR)/good.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^fourstate: PASS' $(FOURSTATE_DIR)/good.log; then \
	    echo "fourstate: failed, exit status $$status"; exit 1; fi

# The run must stop on the undriven input at tlp_rx_ready, and on nothing else
fourstate-bad:
	mkdir -p $(FOURSTATE_DIR)
	$(FOURSTATE_COMPILE) -DFOURSTATE_X_INPUT -o $(FOURSTATE_DIR)/bad.vvp $(FOURSTATE_SOURCES) > $(FOURSTATE_DIR)/bad_compile.log 2>&1 || \
	  { cat $(FOURSTATE_DIR)/bad_compile.log; exit 1; }
	timeout 120 vvp -n $(FOURSTATE_DIR)/bad.vvp > $(FOURSTATE_DIR)/bad.log 2>&1; status=$$?; \
	  cat $(FOURSTATE_DIR)/bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'fourstate: FAIL, control output tlp_rx_ready ' $(FOURSTATE_DIR)/bad.log; then \
	    echo "fourstate-bad: the undriven input was not caught"; exit 1; fi; \
	  echo "fourstate-bad: pass, the undriven input was caught"

# IR drop map from the voltage files of the sign-off ir check, on the layout that it read.
# The supply is the nom_voltage of the kit's TT Liberty, which the check takes for VDD.
IR_DIR ?= build/signoff/woodlark_iob/ir
IR_ODB ?= $(FLOW_RESULTS)/6_final.odb
IR_SUPPLY ?= 0.7
IR_MAP ?= runs/ir_map.png
IR_WORK = build/ir_map

ir-map:
	mkdir -p $(IR_WORK)
	IR_ODB=$(IR_ODB) IR_SHAPES=$(IR_WORK)/shapes.txt openroad -exit -no_init -threads 1 scripts/ir_shapes.tcl \
	  > $(IR_WORK)/shapes.log 2>&1 || { cat $(IR_WORK)/shapes.log; exit 1; }
	set -o pipefail; QT_QPA_PLATFORM=offscreen klayout -b -r scripts/ir_map.py -rd ir_dir=$(IR_DIR) \
	  -rd shapes=$(IR_WORK)/shapes.txt -rd config=$(CONFIG) -rd supply=$(IR_SUPPLY) -rd png=$(IR_MAP) \
	  | tee $(IR_WORK)/summary.txt

ir-map-bad:
	scripts/ir_map_bad.sh

# What CI runs; the function checks and the flow go side by side
test:
	scripts/ci_checks.sh

# The bump feed points of the sign-off configuration against those the flow derives from its grid
BUMP_SOURCES = $(FLOW_RESULTS)/woodlark_iob_power_sources.toml

.PHONY: check-bumps check-bumps-bad

check-bumps:
	@test -f $(BUMP_SOURCES) || { echo "check-bumps: $(BUMP_SOURCES) not found"; exit 1; }
	python3 scripts/check_bumps.py $(CONFIG) $(BUMP_SOURCES)

# One feed point moved a pitch north in a copy of the flow's list must fail the check
check-bumps-bad:
	@test -f $(BUMP_SOURCES) || { echo "check-bumps-bad: $(BUMP_SOURCES) not found"; exit 1; }
	mkdir -p build/checks
	python3 -c 'import re,sys; t=open(sys.argv[1]).read(); m=re.search(r"(\[\"M9\", [0-9.]+, )([0-9.]+)\]", t); assert m; print(t[:m.start()] + m.group(1) + str(float(m.group(2)) + 50) + "]" + t[m.end():], end="")' \
	  $(BUMP_SOURCES) > build/checks/bumps_moved.toml
	@if python3 scripts/check_bumps.py $(CONFIG) build/checks/bumps_moved.toml; then \
	  echo "check-bumps-bad: the moved feed point was not caught"; exit 1; \
	else echo "check-bumps-bad: pass, the moved feed point was caught"; fi

# The whole sign-off and the project's own checks on the same layout. The ECO runs on the
# routed database before fill, so the final database and GDS are the repaired ones. The
# project's checks run while the sign-off run does (its routing check alone takes about an
# hour), one after another; ir-map draws the sign-off run's ir results and so follows it. The
# sign-off run's output is shown once it ends. Each step after the flow runs even when an
# earlier one failed, so that every miss shows, and the target fails if any did. Wall time and
# peak memory of every stage and of the sign-off run go to STAGE_TABLE.
SIGNOFF_CHECKS = check-floorplan check-chains scan-shift check-skew check-routed fourstate layout-image views
SIGNOFF_AFTER = ir-map
# SIGNOFF_RELEASE=--release runs the sign-off with the release bars in place of --record: the
# command takes the two only in runs of their own ("CI and releases compare figures with the
# record; write it in a run of your own"), so a release run follows a recorded one
SIGNOFF_RELEASE ?=
SIGNOFF_TIME_LOG = build/signoff/signoff_run.log
SIGNOFF_OUT = build/signoff/signoff_run.out
STAGE_TABLE = build/stage_times.rst
FLOW_STAGES = 1_1_yosys_canonicalize 1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro \
  2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
  3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_2_eco_extract 5_2_eco 5_2_eco_route 5_2_eco_vt \
  5_3_fillcell 6_1_fill \
  6_1_merge 6_report

signoff:
	$(MAKE) synth floorplan place cts grt route eco finish
	$(MAKE) --no-print-directory signoff-checks

# The second half of make signoff alone, on the final database that the flow left in build/:
# for a run whose flow finished and whose sign-off did not (the eco target starts from the
# routed database and must not run twice)
signoff-checks:
	status=0; mkdir -p $(dir $(SIGNOFF_TIME_LOG)); \
	$(STAGE_TIME) -o $(SIGNOFF_TIME_LOG) signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(or $(SIGNOFF_RELEASE),--record) > $(SIGNOFF_OUT) 2>&1 & \
	signoff_pid=$$!; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; done; \
	wait $$signoff_pid || { echo "signoff run: not passed"; status=1; }; \
	cat $(SIGNOFF_OUT); \
	python3 scripts/stage_times.py $(STAGE_TABLE) $(FLOW_LOGS) $(FLOW_STAGES) -- $(SIGNOFF_TIME_LOG) || status=1; \
	for check in $(SIGNOFF_AFTER); do $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; done; \
	exit $$status

# Scan chains: their structure on a database, and a shift simulation of its netlist.
# The check runs in a plain openroad on the database, outside the flow's run
# target, so that its exit status is kept and nothing is written to build/flow.
.PHONY: check-chains check-chains-bad scan-netlist scan-shift scan-shift-bad

SCAN_WORK     = build/scan
SCAN_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
SCAN_ODB      = $(if $(filter /%,$(CHECK_ODB)),$(CHECK_ODB),$(FLOW_RESULTS)/$(or $(CHECK_ODB),6_final.odb))
SCAN_CHAINS   = $(abspath $(SCAN_WORK))/chains.txt
NETLIST      ?= $(FLOW_RESULTS)/6_final.v

check-chains:
	@test -f $(SCAN_ODB) || { echo "check-chains: database $(SCAN_ODB) not found"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@rm -f $(SCAN_CHAINS)
	@CHECK_ODB=$(SCAN_ODB) CHAIN_LIST=$(SCAN_CHAINS) $(SCAN_OPENROAD) scripts/check_chains.tcl \
	  > $(SCAN_WORK)/check_chains.log 2>&1; status=$$?; \
	  cat $(SCAN_WORK)/check_chains.log; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(SCAN_WORK)/check_chains.log)" = "check_chains: 0 failed"

scan-netlist:
	@test -f $(SCAN_ODB) || { echo "scan-netlist: database $(SCAN_ODB) not found"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	CHECK_ODB=$(SCAN_ODB) NETLIST_OUT=$(abspath $(SCAN_WORK))/$(basename $(notdir $(SCAN_ODB))).v \
	  $(SCAN_OPENROAD) scripts/write_netlist.tcl

# The simulation takes its chain list from check-chains on the database of the
# netlist. A rule of that check may fail and the simulation still runs, but only
# if every chain could be traced.
SCAN_BENCH = tb/scan/woodlark_scan_tb.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

define scan_chain_list
@test -f $(NETLIST) || { echo "$@: netlist $(NETLIST) not found"; exit 1; }
@$(MAKE) --no-print-directory check-chains || \
  { test -f $(SCAN_CHAINS) && echo "$@: check-chains failed, the simulation runs on its chain list"; } || \
  { echo "$@: no chain list, since not every chain could be traced"; exit 1; }
endef

# $(1) netlist, $(2) name of the run
define scan_simulate
python3 tb/scan/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_WORK)/asap7_cells.v
TMPDIR=/tmp iverilog -g2012 -s woodlark_scan_tb -o $(SCAN_WORK)/$(2).vvp $(SCAN_BENCH) $(SCAN_WORK)/asap7_cells.v $(1) \
  > $(SCAN_WORK)/$(2)_compile.log 2>&1 || { grep -v sorry $(SCAN_WORK)/$(2)_compile.log | tail -n 20; exit 1; }
@start=$$SECONDS; timeout 3600 vvp -n $(SCAN_WORK)/$(2).vvp +chains=$(SCAN_CHAINS) > $(SCAN_WORK)/$(2).log 2>&1; \
  echo $$? > $(SCAN_WORK)/$(2).status; \
  grep '^chain\|^scan shift' $(SCAN_WORK)/$(2).log; \
  echo "simulation: $$((SECONDS - start)) s, exit status $$(cat $(SCAN_WORK)/$(2).status)"
endef

scan-shift:
	$(scan_chain_list)
	$(call scan_simulate,$(NETLIST),scan_shift)
	@test "$$(cat $(SCAN_WORK)/scan_shift.status)" = 0 && grep -qx 'scan shift: 0 failed' $(SCAN_WORK)/scan_shift.log

# Two clk chains swapped midway and the hclk chain cut, so exactly those three must miss
scan-shift-bad:
	$(scan_chain_list)
	python3 tb/scan/break_netlist.py $(SCAN_CHAINS) $(NETLIST) $(SCAN_WORK)/scan_shift_bad.v
	$(call scan_simulate,$(SCAN_WORK)/scan_shift_bad.v,scan_shift_bad)
	@log=$(SCAN_WORK)/scan_shift_bad.log; \
	  if test "$$(cat $(SCAN_WORK)/scan_shift_bad.status)" != 0 && \
	     test "$$(grep -c ' MISS: ' $$log)" = 3 && test "$$(grep -c ' pass: ' $$log)" = 13 && \
	     grep -q '^chain  0 .* MISS: ' $$log && grep -q '^chain  1 .* MISS: ' $$log && \
	     grep -q '^chain 15 .* MISS: .* [1-9][0-9]* unknown' $$log && grep -qx 'scan shift: 3 failed' $$log; then \
	    echo "scan-shift-bad: pass, the broken chains 0, 1 and 15 were caught"; \
	  else echo "scan-shift-bad: the broken chains were not caught as expected"; exit 1; fi

# One fault at a time, in memory. Each must fail its own rule, and that rule
# must pass on the unmodified database, or the fault shows nothing.
SCAN_FAULTS = cut:chain_ends fork:chain_forks loop:chain_revisits clock:chain_clocks \
  enable:scan_enable sync:sync_stages extra:unchained_flops short:chain_balance

check-chains-bad:
	@$(MAKE) --no-print-directory check-chains > /dev/null || test -f $(SCAN_CHAINS) || \
	  { echo "check-chains-bad: the unmodified database does not trace"; exit 1; }
	@failed=0; \
	for entry in $(SCAN_FAULTS); do \
	  fault=$${entry%%:*}; rule=$${entry#*:}; log=$(SCAN_WORK)/fault_$$fault.log; \
	  CHECK_ODB=$(SCAN_ODB) FAULT_CHAINS=$(SCAN_CHAINS) CHAIN_FAULT=$$fault \
	    $(SCAN_OPENROAD) scripts/check_chains_faults.tcl > $$log 2>&1; status=$$?; \
	  if ! grep -q "^PASS $$rule:" $(SCAN_WORK)/check_chains.log; then \
	    echo "$$fault: not shown, $$rule fails on the unmodified database already"; failed=1; \
	  elif test $$status -ne 0 && grep -q "^FAIL $$rule:" $$log && \
	       tail -n 1 $$log | grep -qx 'check_chains: [1-9][0-9]* failed'; then \
	    echo "$$fault: caught, $$(grep "^FAIL $$rule:" $$log | cut -c1-150)"; \
	  else \
	    echo "$$fault: NOT caught by $$rule ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
