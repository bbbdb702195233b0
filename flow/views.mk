# Hand-off views of the final database: GDS, LEF abstract, Liberty at both corners, the netlist
# with its scan chains, the SPEF, and the SDC of each mode at each corner

VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
# Constraints of the Liberty views
VIEWS_SDC ?= $(WOODLARK_ROOT_DIR)/constraints/woodlark_iob_func.sdc
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_FOLDER = $(abspath $(VIEWS_DIR))
VIEWS_WORK = $(VIEWS_FOLDER)/work
VIEWS_NAME = $(VIEWS_FOLDER)/woodlark_iob
VIEWS_FACTS = $(VIEWS_WORK)/layout.txt
VIEWS_MODES = func shift
VIEWS_CORNERS = slow fast
VIEWS_SDC_FILES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(mode)_$(corner).sdc))
VIEWS_FILES = $(addprefix $(VIEWS_NAME),.gds .lef _slow.lib _fast.lib .v _chains.txt .spef) $(VIEWS_SDC_FILES)
VIEWS_CHECK = python3 $(WOODLARK_ROOT_DIR)/scripts/check_views.py --layout $(VIEWS_FACTS) \
  --def $(VIEWS_WORK)/gds/6_final.def
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

# The views read their own extraction of the database unless VIEWS_SPEF names a SPEF. The final
# stage's SPEF can be older than the database, since scan-out-names renames nets after it. The
# kit has one set of extraction rules, so both corners read the same parasitics.
VIEWS_EXTRACTED = $(VIEWS_WORK)/extracted.spef
VIEWS_PARASITICS = $(if $(VIEWS_SPEF),$(abspath $(VIEWS_SPEF)),$(VIEWS_EXTRACTED))

# Each step is an OpenROAD session of its own through the flow's run target, with its log in
# VIEWS_WORK. A step passes only on its closing line.
VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS_WORK) run \
  RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/views.tcl VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
  VIEWS_SDC=$(abspath $(VIEWS_SDC)) VIEWS_DIR=$(VIEWS_FOLDER) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_DEF=$(VIEWS_WORK)/gds/6_final.def

# The merge's expected warnings: DEF units finer than the kit's GDS grid, routing blockages (the M7
# channels) that have no GDS layer, and the SRAMs that the kit gives no layout. Any other warning
# stops the views, since a merge that loses its vias or cells only warns.
VIEWS_MERGE_WARNINGS = -e 'DEF UNITS does not match reader DBU' -e "purpose 'BLK' - layer is ignored" \
  -e 'Matches GDS_ALLOW_EMPTY'

# $(1) step, $(2) SPEF, $(3) log name, $(4) closing line, $(5) more variables
define views_step
start=$$SECONDS; rm -f $(VIEWS_WORK)/$(3).log; \
  $(VIEWS_RUN) VIEWS_STEP=$(1) RUN_LOG_NAME_STEM=$(3) VIEWS_SPEF=$(2) $(5) > /dev/null; status=$$?; \
  if test $$status -ne 0 || ! grep -q '^views: $(4)' $(VIEWS_WORK)/$(3).log; then \
    grep -h '^views: \|ERROR' $(VIEWS_WORK)/$(3).log | tail -n 5; echo "views: $(3) failed"; exit 1; fi; \
  echo "views: $(3) done in $$((SECONDS - start)) s"
endef

.PHONY: views views-bad

$(VIEWS_EXTRACTED): $(VIEWS_ODB)
	mkdir -p $(VIEWS_WORK)
	rm -f $@ $@.partial
	@$(call views_step,extract,$@.partial,extract,extract done)
	mv $@.partial $@

# The steps run one after another in one recipe, so that they never share the threads
views: $(VIEWS_PARASITICS)
	@test -f $(VIEWS_ODB) || { echo "views: database $(VIEWS_ODB) not found"; exit 1; }
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_FILES) $(VIEWS_FACTS)
	cp $(VIEWS_PARASITICS) $(VIEWS_NAME).spef
	@$(call views_step,lef,$(VIEWS_NAME).spef,lef,lef done)
	@$(call views_step,slow,$(VIEWS_NAME).spef,slow,slow done)
	@$(call views_step,fast,$(VIEWS_NAME).spef,fast,fast done)
	@start=$$SECONDS; CHECK_ODB=$(abspath $(VIEWS_ODB)) NETLIST_OUT=$(VIEWS_NAME).v \
	  $(VIEWS_OPENROAD) $(WOODLARK_ROOT_DIR)/scripts/write_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 && \
	  test -s $(VIEWS_NAME).v || { tail -n 5 $(VIEWS_WORK)/netlist.log; echo "views: netlist failed"; exit 1; }; \
	  echo "views: netlist done in $$((SECONDS - start)) s"
	@start=$$SECONDS; CHECK_ODB=$(abspath $(VIEWS_ODB)) CHAIN_LIST=$(VIEWS_NAME)_chains.txt \
	  $(VIEWS_OPENROAD) $(WOODLARK_ROOT_DIR)/scripts/check_chains.tcl > $(VIEWS_WORK)/chains.log 2>&1; status=$$?; \
	  if test $$status -ne 0 || test "$$(tail -n 1 $(VIEWS_WORK)/chains.log)" != "check_chains: 0 failed" || \
	     ! test -s $(VIEWS_NAME)_chains.txt; then \
	    grep '^FAIL\|chain list' $(VIEWS_WORK)/chains.log | head -n 5; echo "views: chains failed"; exit 1; fi; \
	  echo "views: chains done in $$((SECONDS - start)) s"
	@$(call views_step,def,$(VIEWS_NAME).spef,def,def done)
	@start=$$SECONDS; rm -f $(VIEWS_WORK)/6_1_merge.log $(VIEWS_WORK)/gds/*.gds; \
	  $(ORFS) RESULTS_DIR=$(VIEWS_WORK)/gds OBJECTS_DIR=$(VIEWS_WORK)/gds REPORTS_DIR=$(VIEWS_WORK)/gds \
	    LOG_DIR=$(VIEWS_WORK) do-gds > $(VIEWS_WORK)/gds.log 2>&1 && test -s $(VIEWS_WORK)/gds/6_final.gds || \
	    { tail -n 5 $(VIEWS_WORK)/gds.log; echo "views: gds failed"; exit 1; }; \
	  if grep -i 'warning\|error' $(VIEWS_WORK)/6_1_merge.log | grep -v $(VIEWS_MERGE_WARNINGS); then \
	    echo "views: gds failed, the merge warned as above"; exit 1; fi; \
	  mv $(VIEWS_WORK)/gds/6_final.gds $(VIEWS_NAME).gds; rm -f $(VIEWS_WORK)/gds/6_1_merged.gds; \
	  echo "views: gds done in $$((SECONDS - start)) s"
	@$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	  $(call views_step,sdc,$(VIEWS_NAME).spef,sdc_$(mode)_$(corner),sdc $(mode) $(corner) done,VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner));)) true
	@$(call views_step,readback,$(VIEWS_NAME).spef,readback,readback done)
	@grep -h '^views: \(LEF\|Liberty\) ' $(VIEWS_WORK)/readback.log
	@$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	  $(call views_step,timing,$(VIEWS_NAME).spef,timing_$(mode)_$(corner),timing $(mode) $(corner) done,VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner));)) true
	@grep -h '^views: .* \(read back\|worst\)' $(addprefix $(VIEWS_WORK)/timing_,$(addsuffix .log,$(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_CORNERS)))))
	$(VIEWS_CHECK) $(VIEWS_FOLDER)
	@ls -l $(VIEWS_FILES) | awk '{printf "views: %-28s %12d bytes\n", substr($$NF, length("$(VIEWS_FOLDER)") + 2), $$5}'

# The checker on damaged copies of the views. Each fault must fail its own rule, and that rule
# must pass on the views as written, or the fault shows nothing. Views that a fault leaves alone
# are linked into its folder, and only the group of its rule is checked there.
VIEWS_FAULTS = port:lef_ports channel:lef_channels power:lef_power pad:lef_power size:lef_size \
  lib_port:lib_ports corners:lib_corners mixed:lib_corners empty:files \
  gds_cell:gds_layout gds_instance:gds_cells gds_via:gds_vias netlist_cell:netlist_cells chain_link:netlist_chains \
  chain_order:netlist_chains spef_net:spef_nets sdc_port:sdc_ports sdc_mode:sdc_clocks \
  sdc_corner:sdc_corners sdc_reference:sdc_references
VIEWS_BAD = $(VIEWS_WORK)/faults

views-bad:
	@for file in $(VIEWS_FILES) $(VIEWS_FACTS); do \
	  test -s $$file || { echo "views-bad: $$file is missing, run make views first"; exit 1; }; done
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@$(VIEWS_CHECK) $(VIEWS_FOLDER) > $(VIEWS_BAD)/good.log; \
	  echo "views-bad: the views as written, $$(tail -n 1 $(VIEWS_BAD)/good.log)"
	@failed=0; \
	for entry in $(VIEWS_FAULTS); do \
	  fault=$${entry%%:*}; rule=$${entry#*:}; folder=$(VIEWS_BAD)/$$fault; log=$$folder.log; \
	  if ! python3 $(WOODLARK_ROOT_DIR)/scripts/views_faults.py $$fault $(VIEWS_FACTS) $(VIEWS_FOLDER) $$folder; then \
	    echo "$$fault: no damaged copy was made"; failed=1; continue; fi; \
	  $(VIEWS_CHECK) --groups $${rule%%_*} $$folder > $$log 2>&1; status=$$?; \
	  if ! grep -q "^PASS $$rule:" $(VIEWS_BAD)/good.log; then \
	    echo "$$fault: not shown, $$rule does not pass on the views as written"; failed=1; \
	  elif test $$status -eq 1 && grep -q "^FAIL $$rule:" $$log && \
	       tail -n 1 $$log | grep -qx 'check_views: [1-9][0-9]* failed'; then \
	    echo "$$fault: caught, $$(grep "^FAIL $$rule:" $$log | head -n 1 | cut -c1-150)"; \
	  else \
	    echo "$$fault: NOT caught by $$rule ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
