# model checking of the message protocol and the bank pipeline
# needs the rumur package (Debian: rumur) and a C compiler

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --set-capacity 4000000000

# messages-N is the message model with its RUN constant set to N
RUNS := messages-0 messages-1 messages-2 messages-3 messages-4 messages-5 pipeline merge

.PHONY: model model-faults
.SECONDARY:

model: $(RUNS:%=$(BUILD)/%.log) $(BUILD)/merge-1.0.log

$(BUILD):
	mkdir -p $@

$(BUILD)/messages-%.m: messages.m | $(BUILD)
	sed 's/^  RUN: 0;/  RUN: $*;/' $< > $@
	grep -q '^  RUN: $*;' $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/merge.m: merge.m | $(BUILD)
	cp $< $@

# release 1.0's merge, without the bound checks, which would fail before the liveness check
$(BUILD)/merge-1.0.m: merge.m | $(BUILD)
	sed 's/^\(  RELEASE_1_1:\) true;/\1 false;/; s/^\(  CHECK_BOUNDS:\) true;/\1 false;/' $< > $@
	grep -q '^  RELEASE_1_1: false;' $@
	grep -q '^  CHECK_BOUNDS: false;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a run passes only when it ends within the limit and reports no error
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "$*: $$(grep -A2 'State Space Explored' $@.run | tail -1 | sed 's/^[[:space:]]*//'), wall time $$((end - start)) s, exit status $$status" | tee -a $@.run; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  echo "$*: violation or no result, see $@.run"; exit 1; \
	fi
	@mv $@.run $@

# release 1.0 passes only when it ends within the limit with a liveness violation and no other error
$(BUILD)/merge-1.0.log: $(BUILD)/merge-1.0
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "merge-1.0: $$(grep -A2 'State Space Explored' $@.run | tail -1 | sed 's/^[[:space:]]*//'), wall time $$((end - start)) s, exit status $$status" | tee -a $@.run; \
	if [ $$status -eq 124 ] || [ $$status -eq 0 ] || grep -q "No error found" $@.run \
	   || grep -q "Assertion failed\|invariant .* failed\|deadlock" $@.run \
	   || ! grep -q 'liveness property ".*" violated' $@.run; then \
	  echo "merge-1.0: no liveness violation alone, see $@.run"; exit 1; \
	fi; \
	grep -o 'liveness property ".*" violated' $@.run | sort -u | sed 's/^/merge-1.0: expected /'
	@mv $@.run $@

# each design rule switched off in turn must make its run fail
FAULTS := messages-0:CLEAR_BY_SNOOP_ONLY messages-1:MARK_AT_LAST_PROBE messages-1:HOLD_VICTIM_WAY \
          messages-0:GUARD_OUTSTANDING messages-0:NO_FORWARD_ON_READ messages-0:NO_FORWARD_ON_CLEAN_UNIQUE \
          messages-0:WAIT_FOR_SNOOPS messages-0:SNOOPS_DONE_AFTER_WRITE messages-2:ONE_SNOOP_PER_LINE messages-0:ONE_WRITE_PER_LINE \
          messages-1:REENTRY_AFTER_OLDER_ONLY messages-3:KEEP_SLOT_UNTIL_DECIDED messages-3:ROOM_LESS_RESERVED \
          pipeline:SET_INTERLOCK pipeline:REWRITE_STALL pipeline:HOLD_VICTIM_WAY \
          pipeline:OUTSTANDING_RETRY pipeline:VICTIM_AFTER_OWN_BANK pipeline:RECORD_CLEARS_BEFORE_COMPARE \
          pipeline:WAKE_IF_SEEN pipeline:WAKE_IN_REPORT_CYCLE \
          merge:WAIT_EXCEEDS_DRAIN merge:SNOOPS_AFTER_GRANT merge:RELEASE_1_1

model-faults: $(BUILD)/messages-0.m $(BUILD)/messages-1.m $(BUILD)/messages-2.m $(BUILD)/messages-3.m \
              $(BUILD)/pipeline.m $(BUILD)/merge.m
	@for fault in $(FAULTS); do \
	  run=$${fault%%:*}; switch=$${fault##*:}; \
	  name=$(BUILD)/fault-$$run-$$switch; \
	  sed "s/^\(  $$switch:\) true;/\1 false;/" $(BUILD)/$$run.m > $$name.m; \
	  if cmp -s $(BUILD)/$$run.m $$name.m; then echo "$$switch not found in $$run"; exit 1; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$name.c $$name.m > /dev/null && \
	  $(CC) -O2 -mcx16 -o $$name $$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$name > $$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ] || grep -q "No error found" $$name.log; then \
	    echo "$$run with $$switch false: no violation found"; exit 1; \
	  fi; \
	  echo "$$run with $$switch false: $$(grep -m1 -A2 'error trace for' $$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
