# Entry points of the build. The rules that run the tools live in tools/,
# one make file for each level, which this file calls as sub-makes.

LANE_MAKE := $(MAKE) -f tools/flow.mk
TOP_MAKE := $(MAKE) -f tools/top.mk
SIGNOFF_THREADS ?= 4

.PHONY: help test function model lane-% top-% spine-synth top-early signoff-lane signoff-top

help:
	@echo "make test        checks run by CI (function, lane placement, equivalence, early sign-off)"
	@echo "make model       protocol models (outside CI)"
	@echo "make lane-place  lane through placement; lane-ci adds its checks"
	@echo "make top-place   top through placement"

# CI
test:
	scripts/check.sh

# FUNCTION
function:
	signoff run signoff/rlc_lane.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/lane_function
	signoff run signoff/rlc_array.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/top_function

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi

# LEVELS
lane-%:
	$(LANE_MAKE) lane-$*

spine-synth:
	$(LANE_MAKE) spine-synth

top-%:
	$(TOP_MAKE) top-$*

top-early: top-synth
	signoff run signoff/rlc_array.toml -j $(SIGNOFF_THREADS) --early build/top_flow/synth/rlc_array.v --out build/signoff/top_early

# SIGN-OFF
signoff-lane:
	signoff run signoff/rlc_lane.toml -j $(SIGNOFF_THREADS) --out build/signoff/rlc_lane

signoff-top:
	signoff run signoff/rlc_array.toml -j $(SIGNOFF_THREADS) --out build/signoff/rlc_array
