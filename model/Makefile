# Ordering models, checked with rumur (Debian package rumur)

BUILD ?= $(CURDIR)/../build/model
RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16
THREADS = 4
RUMUR_FLAGS = --deadlock-detection stuck --set-capacity 2000000000 --symmetry-reduction heuristic

# model, and the constants changed with their values
PASS = messages messages_park_read messages_park_hold messages_park_two pipeline pipeline_depth3
messages_source = messages.m
messages_park_read_source = messages.m
messages_park_read_edit = WRITE_DEPTH:3 READ_DEPTH:1 LINES:3 PARK_DEPTH:1 OPS:3 DBIDS:3
messages_park_hold_source = messages.m
messages_park_hold_edit = WRITE_DEPTH:4 READ_DEPTH:1 LINES:3 PARK_DEPTH:1 DBIDS:4 READS:false
messages_park_two_source = messages.m
messages_park_two_edit = WRITE_DEPTH:4 READ_DEPTH:1 LINES:3 PARK_DEPTH:2 DBIDS:4 READS:false
pipeline_source = pipeline.m
pipeline_depth3_source = pipeline.m
pipeline_depth3_edit = DEPTH:3

# variants that must fail, with the message that they must fail on
FAIL = messages_no_hold messages_park_no_wait messages_park_wait_oldest messages_park_queue_order \
       messages_park_level_ready messages_park_few_dbids \
       pipeline_modulo pipeline_no_lap pipeline_early_boundary
messages_no_hold_source = messages.m
messages_no_hold_edit = SAME_LINE_HOLD:false
messages_no_hold_expect = deadlock
messages_park_no_wait_source = messages.m
messages_park_no_wait_edit = $(messages_park_two_edit) PARK_WAIT:false
messages_park_no_wait_expect = two issued unobserved writes of one tag
messages_park_wait_oldest_source = messages.m
messages_park_wait_oldest_edit = $(messages_park_two_edit) WAIT_ON_YOUNGEST:false
messages_park_wait_oldest_expect = two issued unobserved writes of one tag
messages_park_queue_order_source = messages.m
messages_park_queue_order_edit = $(messages_park_two_edit) OLDEST_READY_FIRST:false
messages_park_queue_order_expect = parked line free to issue is held behind a waiting line
messages_park_level_ready_source = messages.m
messages_park_level_ready_edit = $(messages_park_two_edit) STICKY_READY:false
messages_park_level_ready_expect = parked line free to issue is held behind a waiting line
messages_park_few_dbids_source = messages.m
messages_park_few_dbids_edit = $(messages_park_hold_edit) DBIDS:2
messages_park_few_dbids_expect = deadlock
pipeline_modulo_source = pipeline.m
pipeline_modulo_edit = MODULO_HEAD_COMPARE:true
pipeline_modulo_expect = waiting read is released
pipeline_no_lap_source = pipeline.m
pipeline_no_lap_edit = LAP_BIT:false
pipeline_no_lap_expect = pointer between head and tail
pipeline_early_boundary_source = pipeline.m
pipeline_early_boundary_edit = BOUNDARY_BEFORE_ALLOC:true
pipeline_early_boundary_expect = ordered read released before an older write is observed

.PHONY: all pass fail clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%
all: pass fail

pass: $(PASS:%=$(BUILD)/%.pass)
fail: $(FAIL:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# Each configuration is a copy of its model with some constants rewritten, and each rewrite is
# checked to have matched, so that a renamed constant cannot pass unnoticed.
$(BUILD)/%.m: $(MAKEFILE_LIST) messages.m pipeline.m | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	cp $($*_source) $@
	@for edit in $($*_edit); do \
	  name=$${edit%%:*}; value=$${edit#*:}; \
	  grep -q "^  $$name: [a-z0-9]*;" $@ || { echo "$*: constant $$name not found"; rm -f $@; exit 1; }; \
	  sed -i "s/^  $$name: [a-z0-9]*;/  $$name: $$value;/" $@; \
	done

# A broken variant runs on one thread, so that its counterexample is the same on every run.
$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(if $(filter $*,$(FAIL)),1,$(THREADS)) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); $< > $(BUILD)/$*.log 2>&1; status=$$?; end=$$(date +%s); \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1; \
	echo "$*: exit $$status, $$((end - start)) s wall"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%
	@rm -f $@
	@$< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "$($*_expect)" $(BUILD)/$*.log; then \
	  echo "$*: broken variant was not caught, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: failed as expected ($($*_expect)), $$(grep -c '^Rule' $(BUILD)/$*.log) steps"
	@touch $@

clean:
	rm -rf $(BUILD)
