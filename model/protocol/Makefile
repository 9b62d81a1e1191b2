BUILD ?= /var/cache/mouhoun-arw/model
THREADS ?= 4
LIMIT ?= 300

# each run is one model with its traffic limits
RUNS := message-traffic message-rekey message-reset pipeline-window pipeline-rekey pipeline-refill

MODEL_message-traffic := arw_message
SET_message-traffic := DESCRIPTORS=5 SA_COMMANDS=0 RESETS=0
MODEL_message-rekey := arw_message
SET_message-rekey := DESCRIPTORS=3 SA_COMMANDS=2 RESETS=0
MODEL_message-reset := arw_message
SET_message-reset := DESCRIPTORS=3 SA_COMMANDS=1 RESETS=1

MODEL_pipeline-window := arw_pipeline
SET_pipeline-window := DESCRIPTORS=4 SA_COMMANDS=0 OTHER_EVENTS=0
MODEL_pipeline-rekey := arw_pipeline
SET_pipeline-rekey := DESCRIPTORS=2 SA_COMMANDS=1 OTHER_EVENTS=0
MODEL_pipeline-refill := arw_pipeline
SET_pipeline-refill := DESCRIPTORS=2 SA_COMMANDS=0 OTHER_EVENTS=2

# traffic is finite in both models. A message model state with no rule enabled
# is a deadlock. The pipeline model always has a clock edge, so there a state
# whose only successor is itself is the deadlock.
DEADLOCK_arw_message := stuck
DEADLOCK_arw_pipeline := stuttering

.PHONY: all $(RUNS)
.SECONDARY:
.SECONDEXPANSION:

all: $(RUNS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $$(MODEL_$$*).m Makefile | $(BUILD)
	cp $< $@
	@for setting in $(SET_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $@; \
	  grep -q "^  $$name: $$value;" $@ || { echo "$*: no constant $$name"; rm -f $@; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --deadlock-detection $(DEADLOCK_$(MODEL_$*)) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run that is cut by the time limit fails like a violation
$(RUNS): %: $(BUILD)/%
	@rm -f $(BUILD)/$*.log
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -E "^[[:space:]]+[0-9]+ states, " $(BUILD)/$*.log | tail -1 | sed "s/^[[:space:]]*//"); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -m3 -i -E "failed|deadlock|error" $(BUILD)/$*.log; \
	  echo "$*: FAIL after $$seconds s (exit $$status, log $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "$*: PASS in $$seconds s, $$explored"
