# ============================================================================
# model.mk   Murphi model checks (make model, outside CI)
# ============================================================================

# Included from the top Makefile, or run alone from the repository root with
# make -f formal/model.mk model

MODEL_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD  := $(MODEL_DIR)/../build/model_check
RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR_FLAGS  := --threads 2 --deadlock-detection off --value-type int16_t
MODEL_LIMIT  := 300

# Realignment at depth 12 and skew 8 without idles or rate slips
LIVELOCK     := DESKEW_DEPTH=12,SKEW=8,REALIGN=1,HOST_IDLES=0,RATE_SLIPS=0

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Each run is name:model:overrides:expected. Overrides are NAME=VALUE pairs
# joined by commas and replace constants of the model. An empty expected
# field means no error may be found. A run with an expected message is a
# negative run: it passes only when the verifier reports exactly that error.
# lane_align_skew passes only if one block of skew beyond the tolerance
# overflows a buffer. lane_align_empty_release brings back the earlier
# release of a flush that no marker has passed and must still find the late
# lane's elastic overflow after a reset. The two lane_align_stale runs end
# every flush after the drain time, with no common marker and no hunt
# time-out, and must still find the stale marker faults.
MODEL_RUNS := \
  lane_align:lane_align:: \
  lane_align_realign:lane_align:REALIGN=1,RATE_SLIPS=0,MARKER_PERIOD=32: \
  lane_align_livelock:lane_align:$(LIVELOCK),HUNT_LIMIT=11,MARKER_PERIOD=48: \
  lane_align_skew:lane_align:SKEW=5:elastic~overflow \
  lane_align_empty_release:lane_align:EMPTY_RELEASE=1:elastic~overflow \
  lane_align_stale:lane_align:REALIGN=1,COMMON_MARKER=0,HUNT_LIMIT=0:elastic~overflow \
  lane_align_stale_livelock:lane_align:$(LIVELOCK),COMMON_MARKER=0,HUNT_LIMIT=0:alignment~does~not~finish \
  config_order:config_order::

# ---------------------------------------------------------------------------
# One run: generate, compile, check
# ---------------------------------------------------------------------------

define model_run
name=$$(echo $(1) | cut -d: -f1); \
model=$$(echo $(1) | cut -d: -f2); \
overrides=$$(echo $(1) | cut -d: -f3 | tr ',' ' '); \
expected=$$(echo $(1) | cut -d: -f4 | tr '~' ' '); \
source=$(MODEL_BUILD)/$$name.m; \
log=$(MODEL_BUILD)/$$name.log; \
cp $(MODEL_DIR)/$$model.m $$source; \
: > $$log; \
for pair in $$overrides; do \
  constant=$${pair%%=*}; \
  value=$${pair#*=}; \
  sed -i -E "s/^(  $$constant +: ).*;/\1$$value;/" $$source; \
  grep -q -E "^  $$constant +: $$value;" $$source || echo "unknown constant $$constant" >> $$log; \
done; \
result=FAIL; \
if [ -s $$log ]; then \
  cat $$log; \
elif $(RUMUR) $(RUMUR_FLAGS) $$source --output $(MODEL_BUILD)/$$name.c > $$log 2>&1 \
  && $(MODEL_CC) $(MODEL_CFLAGS) $(MODEL_BUILD)/$$name.c -o $(MODEL_BUILD)/$$name -lpthread >> $$log 2>&1; then \
  start=$$(date +%s); \
  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
  code=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$code -eq 124 ]; then \
    echo "$$name: stopped after $(MODEL_LIMIT) s, the model must be cut down"; \
  elif [ -z "$$expected" ] && [ $$code -eq 0 ] && grep -q "No error found" $$log; then \
    result=PASS; \
  elif [ -n "$$expected" ] && [ $$code -ne 0 ] && grep -q "^	$$expected" $$log; then \
    result=PASS; \
  fi; \
  states=$$(grep -E "^	[0-9]+ states" $$log | sed -E 's/^	([0-9]+) states.*/\1/'); \
  error=$$(grep -A2 "error trace for" $$log | tail -1 | sed 's/^	//'); \
  printf '%-26s %-4s %10s states %5s s  %s\n' $$name $$result "$$states" $$seconds "$$error"; \
else \
  echo "$$name: generation or compilation failed, see $$log"; \
fi; \
[ $$result = PASS ]
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: model model-variant

model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  ( $(call model_run,$$run) ) || failed=1; \
	done; \
	exit $$failed

# Single run with overrides, for example
# make -f formal/model.mk model-variant MODEL_VARIANT=lane_align:lane_align:SKEW=3:
model-variant:
	@mkdir -p $(MODEL_BUILD)
	@$(call model_run,$(MODEL_VARIANT))
