RUMUR ?= rumur
MODEL_CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= /var/cache/tile_cache_build/model

RUMUR_FLAGS = --threads $(THREADS) --colour off
CFLAGS_MODEL = -O2 -mcx16

# Each run is a model, its deadlock mode, constants to change and what must
# come out: pass, or the text of the error that the change must provoke.
RUNS :=

define run_model
RUNS += $(1)
$(1)_MODEL := $(2)
$(1)_DEADLOCK := $(3)
$(1)_SET := $(4)
$(1)_EXPECT := $(5)
endef

# SPECIFIED PROTOCOL
$(eval $(call run_model,protocol,tile_protocol,stuck,,pass))
$(eval $(call run_model,protocol_segments,tile_protocol,stuck,SHARED_SLOT=false SEGMENTS=3,pass))
$(eval $(call run_model,protocol_no_release_wake,tile_protocol,stuck,WAKE_ON_RELEASE=false,pass))
$(eval $(call run_model,protocol_seen_by_check,tile_protocol,stuck,SEEN_BY_HOLD=false RELEASE_COUNTED=true,pass))
$(eval $(call run_model,protocol_three_tiles,tile_protocol,stuck,TILES=3 SHARED_SLOT=false SEGMENTS=4,pass))
$(eval $(call run_model,pipeline,tracker_pipeline,stuttering,,pass))
$(eval $(call run_model,pipeline_seen_by_check,tracker_pipeline,stuttering,SEEN_BY_HOLD=false RELEASE_COUNTED=true,pass))

# RULES TURNED OFF
$(eval $(call run_model,protocol_segment_rule,tile_protocol,stuck,SHARED_SLOT=false SEGMENTS=3 SEGMENT_RULE=false,deadlock))
$(eval $(call run_model,protocol_release_hold,tile_protocol,stuck,RELEASE_HOLD=false,a window that has its tile never loses it))
$(eval $(call run_model,protocol_release_seen,tile_protocol,stuck,RELEASE_SEEN=false,window proceeds on another tile))
$(eval $(call run_model,protocol_wake_on_release,tile_protocol,stuck,SEEN_BY_HOLD=false RELEASE_COUNTED=true WAKE_ON_RELEASE=false,a waiting window whose tile is ready is woken))
$(eval $(call run_model,protocol_release_counted,tile_protocol,stuck,SEEN_BY_HOLD=false,a waiting window whose tile is ready is woken))
$(eval $(call run_model,protocol_close_sample,tile_protocol,stuck,CLOSE_SAMPLE=false,a waiting window whose tile is ready is woken))
$(eval $(call run_model,protocol_release_order,tile_protocol,stuck,TILES=3 SHARED_SLOT=false SEGMENTS=4 RELEASE_ORDER=false,deadlock))
$(eval $(call run_model,protocol_release_at_once,tile_protocol,stuck,TILES=3 SHARED_SLOT=false SEGMENTS=4 EARLY_RELEASE=false RELEASE_AT_ONCE=false,deadlock))
$(eval $(call run_model,protocol_recheck_on_close,tile_protocol,stuck,TILES=3 SHARED_SLOT=false SEGMENTS=4 RECHECK_ON_CLOSE=false,deadlock))
$(eval $(call run_model,pipeline_release_hold,tracker_pipeline,stuttering,RELEASE_HOLD=false,a window that has its tile never loses it))
$(eval $(call run_model,pipeline_release_seen,tracker_pipeline,stuttering,RELEASE_SEEN=false,window proceeds on another tile))
$(eval $(call run_model,pipeline_same_cycle_before,tracker_pipeline,stuttering,SAME_CYCLE_BEFORE=false,bad release))
$(eval $(call run_model,pipeline_release_counted,tracker_pipeline,stuttering,SEEN_BY_HOLD=false,a waiting window whose tile is ready is woken))
$(eval $(call run_model,pipeline_close_sample,tracker_pipeline,stuttering,CLOSE_SAMPLE=false,a waiting window whose tile is ready is woken))
$(eval $(call run_model,pipeline_close_after_drain,tracker_pipeline,stuttering,CLOSE_AFTER_DRAIN=false,a closed slot has every word in the banks))
$(eval $(call run_model,pipeline_layer_compare,tracker_pipeline,stuttering,LAYER_COMPARE=false,window proceeds on another tile))

.PHONY: all clean $(RUNS)
.NOTPARALLEL:

all: $(RUNS)
	@echo "model: $(words $(RUNS)) runs as expected"

# The segment rule run must also show the deadlock bit set in every deadlock
# state, so it reports all of them instead of stopping at the first. Its
# verifier then exits 0, so failing runs are judged by their log alone.
protocol_segment_rule: RUMUR_FLAGS += --max-errors 1000000

$(RUNS): %: | $(BUILD)
	@set -e; \
	name=$@; model=$($@_MODEL); log=$(BUILD)/$$name.log; \
	cp $$model.m $(BUILD)/$$name.m; \
	for setting in $($@_SET); do \
	  key=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$key: [a-z0-9]*;/  $$key: $$value;/" $(BUILD)/$$name.m; \
	  grep -q "^  $$key: $$value;" $(BUILD)/$$name.m || { echo "$$name: constant $$key not set"; exit 1; }; \
	done; \
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $($@_DEADLOCK) --output $(BUILD)/$$name.c $(BUILD)/$$name.m > $(BUILD)/$$name.rumur.log 2>&1 \
	  || { cat $(BUILD)/$$name.rumur.log; echo "$$name: rumur failed"; exit 1; }; \
	$(MODEL_CC) $(CFLAGS_MODEL) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
	start=$$(date +%s); \
	status=0; timeout $(TIME_LIMIT) $(BUILD)/$$name > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "$$name: FAIL, over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "$$name: FAIL, no state count in $$log"; exit 1; fi; \
	if [ "$($@_EXPECT)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "$$name: FAIL, see $$log"; exit 1; \
	  fi; \
	  echo "$$name: pass, $$states states, $$seconds s"; \
	else \
	  if ! grep -q "error(s) found" $$log || ! grep -A 2 "error trace for the error" $$log | grep -q "$($@_EXPECT)"; then \
	    echo "$$name: FAIL, expected error '$($@_EXPECT)' not found, see $$log"; exit 1; \
	  fi; \
	  if [ $$name = protocol_segment_rule ]; then \
	    traces=$$(grep -c "error trace for the error" $$log); \
	    low=$$(awk '/error trace for the error/ { bit = "" } /deadlock_status:/ { bit = $$0 } /End of the error trace/ { if (bit !~ /true/) n++ } END { print n + 0 }' $$log); \
	    other=$$(grep -A 2 "error trace for the error" $$log | grep -c -v -e "error trace for the error" -e "^[[:space:]]*deadlock$$" -e "^[[:space:]]*$$" -e "^--$$" || true); \
	    if [ $$other -ne 0 ]; then echo "$$name: FAIL, $$other errors other than deadlock"; exit 1; fi; \
	    if [ $$low -ne 0 ]; then echo "$$name: FAIL, deadlock bit low in $$low of $$traces deadlocks"; exit 1; fi; \
	    echo "$$name: deadlock found as expected ($$traces deadlock states, bit set in each), $$states states, $$seconds s"; \
	  else \
	    echo "$$name: error found as expected ($($@_EXPECT)), $$states states, $$seconds s"; \
	  fi; \
	fi

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
