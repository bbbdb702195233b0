# Hand-off views of the routed block: LEF abstract and Liberty timing views at both corners

VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_NETLIST ?= $(basename $(VIEWS_ODB)).v
VIEWS_SDC ?= $(WOODLARK_ROOT_DIR)/constraints/woodlark_iob_func.sdc
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_FOLDER = $(abspath $(VIEWS_DIR))
VIEWS_WORK = $(VIEWS_FOLDER)/work
VIEWS_FILES = $(addprefix $(VIEWS_FOLDER)/woodlark_iob,.lef _slow.lib _fast.lib)
VIEWS_CHECK = python3 $(WOODLARK_ROOT_DIR)/scripts/check_views.py
VIEWS_FACTS = $(VIEWS_WORK)/layout.txt

# The views read their own extraction of the database unless VIEWS_SPEF names a SPEF. The final
# stage's SPEF can be older than the database, since scan-out-names renames nets after it.
VIEWS_EXTRACTED = $(VIEWS_WORK)/woodlark_iob.spef
VIEWS_PARASITICS = $(if $(VIEWS_SPEF),$(abspath $(VIEWS_SPEF)),$(VIEWS_EXTRACTED))

# Each step is an OpenROAD session of its own through the flow's run target, with its log in
# VIEWS_WORK. A step passes only on its closing line.
VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS_WORK) run \
  RUN_SCRIPT=$(WOODLARK_FLOW_DIR)/views.tcl VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
  VIEWS_SDC=$(abspath $(VIEWS_SDC)) VIEWS_DIR=$(VIEWS_FOLDER) VIEWS_WORK=$(VIEWS_WORK)

define views_step
start=$$SECONDS; rm -f $(VIEWS_WORK)/$(1).log; \
  $(VIEWS_RUN) VIEWS_STEP=$(1) RUN_LOG_NAME_STEM=$(1) VIEWS_SPEF=$(2) > /dev/null; status=$$?; \
  if test $$status -ne 0 || ! grep -q '^views: $(1) done' $(VIEWS_WORK)/$(1).log; then \
    grep -h '^views: \|ERROR' $(VIEWS_WORK)/$(1).log | tail -n 5; echo "views: $(1) failed"; exit 1; fi; \
  echo "views: $(1) done in $$((SECONDS - start)) s"
endef

.PHONY: views views-bad

$(VIEWS_EXTRACTED): $(VIEWS_ODB)
	mkdir -p $(VIEWS_WORK)
	rm -f $@ $@.partial
	@$(call views_step,extract,$@.partial)
	mv $@.partial $@

# The steps run one after another in one recipe, so that they never share the threads
views: $(VIEWS_PARASITICS)
	@test -f $(VIEWS_ODB) || { echo "views: database $(VIEWS_ODB) not found"; exit 1; }
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_FILES) $(VIEWS_FACTS)
	@$(call views_step,lef,$(VIEWS_PARASITICS))
	@$(call views_step,slow,$(VIEWS_PARASITICS))
	@$(call views_step,fast,$(VIEWS_PARASITICS))
	@$(call views_step,readback,$(VIEWS_PARASITICS))
	@grep -h '^views: \(LEF\|Liberty\) ' $(VIEWS_WORK)/readback.log
	$(VIEWS_CHECK) --layout $(VIEWS_FACTS) --netlist $(VIEWS_NETLIST) $(VIEWS_FILES)

# The checker on damaged copies of the views. Each fault must fail its own rule, and that rule
# must pass on the views as written, or the fault shows nothing.
VIEWS_FAULTS = port:lef_ports channel:lef_channels power:lef_power size:lef_size \
  lib_port:lib_ports corners:lib_corners mixed:lib_corners empty:files
VIEWS_BAD = $(VIEWS_WORK)/faults

views-bad:
	@for file in $(VIEWS_FILES) $(VIEWS_FACTS); do \
	  test -s $$file || { echo "views-bad: $$file is missing, run make views first"; exit 1; }; done
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@$(VIEWS_CHECK) --layout $(VIEWS_FACTS) --netlist $(VIEWS_NETLIST) $(VIEWS_FILES) \
	  > $(VIEWS_BAD)/good.log; echo "views-bad: the views as written, $$(tail -n 1 $(VIEWS_BAD)/good.log)"
	@failed=0; \
	for entry in $(VIEWS_FAULTS); do \
	  fault=$${entry%%:*}; rule=$${entry#*:}; folder=$(VIEWS_BAD)/$$fault; log=$$folder.log; \
	  if ! python3 $(WOODLARK_ROOT_DIR)/scripts/views_faults.py $$fault $(VIEWS_FACTS) $(VIEWS_FILES) $$folder; then \
	    echo "$$fault: no damaged copy was made"; failed=1; continue; fi; \
	  $(VIEWS_CHECK) --layout $(VIEWS_FACTS) --netlist $(VIEWS_NETLIST) \
	    $$folder/woodlark_iob.lef $$folder/woodlark_iob_slow.lib $$folder/woodlark_iob_fast.lib > $$log 2>&1; status=$$?; \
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
