# Entry points of the build. The rules that run the tools live in tools/,
# one make file for each level, which this file calls as sub-makes.

LANE_MAKE := $(MAKE) -f tools/flow.mk
TOP_MAKE := $(MAKE) -f tools/top.mk
SIGNOFF_THREADS ?= 4

.PHONY: help test function model lane-% top-% spine-synth top-early signoff-lane signoff-top signoff views views-check views-check-bad \
        targets targets-bad reset-x reset-x-broken reset-x-lane-netlist scan-lane scan-top scan-bad \
        flat-timing flat-clocks flat-port-groups flat-bad exceptions top-rtl-equivalence top-rtl-equivalence-bad top-routed-equivalence top-routed-equivalence-bad survivor-proofs

help:
	@echo "make test        checks run by CI (function, lane placement, equivalence, early sign-off)"
	@echo "make model       protocol models (outside CI)"
	@echo "make lane-place  lane through placement; lane-ci adds its checks"
	@echo "make top-place   top through placement; top-route takes it to GDS"
	@echo "make signoff     both levels to GDS, their sign-off and the project's own target checks"
	@echo "make views       hand-off views of both levels under build/handoff (views-check: their checks, views-check-bad: bad inputs)"
	@echo "make targets     utilization, channels, SLVT share, hold buffers and IR split (targets-bad: bad inputs)"
	@echo "make reset-x     four-state reset check of the RTL (reset-x-broken: a broken copy)"
	@echo "make scan-lane   scan chain table and shift run of the lane (also scan-top, scan-bad)"
	@echo "make top-rtl-equivalence  the synthesized top against the RTL (top-rtl-equivalence-bad: bad inputs)"
	@echo "make top-routed-equivalence  the routed top against the RTL (top-routed-equivalence-bad: one gate changed)"
	@echo "make survivor-proofs  survivor proofs and the top 28 and 15 runs, with bad inputs"
	@echo "make exceptions  endpoints that each timing exception covers, by level and mode, on the routed levels"
	@echo "make flat-timing flat timing of both levels at SS and FF in both modes (flat-clocks: taps and skew)"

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

# PROJECT CHECKS
# Targets that sign-off leaves out, the scan shift of the netlists and flat timing across both levels.
targets targets-bad reset-x reset-x-broken reset-x-lane-netlist:
	$(MAKE) -f tools/targets.mk $@

scan-lane scan-top scan-bad:
	$(MAKE) -f tools/scan.mk $@

flat-timing flat-clocks flat-port-groups flat-bad:
	$(MAKE) -f tools/flat.mk $@

# EQUIVALENCE OF THE TOP
# The synthesized top against the RTL, at every output and macro pin (bad: two netlists with one cell changed),
# and the routed top against the RTL (bad: the routed netlist with one gate changed).
top-rtl-equivalence top-rtl-equivalence-bad top-routed-equivalence top-routed-equivalence-bad: top-synth
	$(MAKE) -f tools/top_equivalence.mk $@

# SURVIVOR PROOFS
# Masked equivalence of units against their surviving mutants, the runs that catch top 28 and 15, and
# each harness on a bad input.
survivor-proofs:
	$(MAKE) -C tests/formal proofs bad top28 top28-bad top15 top15-bad

# TIMING EXCEPTIONS
EXCEPTION_NETLIST_rlc_array := build/top_flow/final/rlc_array.v
EXCEPTION_NETLIST_rlc_lane := build/lane_flow/final/rlc_lane.def
exceptions:
	@mkdir -p build/exceptions
	@for level in rlc_array rlc_lane; do for mode in func shift; do \
	  netlist=$(EXCEPTION_NETLIST_rlc_array); [ $$level = rlc_lane ] && netlist=$(EXCEPTION_NETLIST_rlc_lane); \
	  EXC_LEVEL=$$level EXC_MODE=$$mode EXC_SDC=constraints/$$level.$$mode.sdc EXC_NETLIST=$$netlist \
	  EXC_LANE_LEF=build/lane_flow/views/rlc_lane.lef EXC_LANE_LIB=build/lane_flow/views/rlc_lane_slow.lib \
	  EXC_REPORT=build/exceptions/$${level}_$$mode.txt EXC_THREADS=2 FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	    openroad -no_init -exit flow/exception_endpoints.tcl > build/exceptions/$${level}_$$mode.log 2>&1 \
	    || { tail -20 build/exceptions/$${level}_$$mode.log; exit 1; }; \
	  tail -3 build/exceptions/$${level}_$$mode.txt; \
	done; done

# HAND-OFF VIEWS
# The lane's views are read from the stage that exists when make starts, so
# routing and views are two calls.
views:
	$(LANE_MAKE) lane-route
	$(LANE_MAKE) lane-views
	$(TOP_MAKE) top-route
	$(MAKE) -f tools/views.mk views

views-check views-check-bad: views
	$(MAKE) -f tools/views.mk $@

# SIGN-OFF
# The whole build from a clean checkout: both levels to GDS, both sign-offs, then the project's checks.
signoff:
	scripts/signoff.sh

signoff-lane:
	signoff run signoff/rlc_lane.toml -j $(SIGNOFF_THREADS) --out build/signoff/rlc_lane

signoff-top:
	signoff run signoff/rlc_array.toml -j $(SIGNOFF_THREADS) --out build/signoff/rlc_array
