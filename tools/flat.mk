# FLAT TIMING: the top and its four lanes as one netlist, each level with its own parasitics
# make -f tools/flat.mk flat-timing flat-clocks

FLAT_BUILD := build/flat
PNR := laypnr
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export FLAT_THREADS ?= 2

# INPUTS
# The sign-off outputs where they exist, else the routed top with an extraction of its own. ASAP7 has one
# set of extraction rules, so that one extraction serves both corners.
TOP_SIGNOFF ?= build/signoff/rlc_array
LANE_SIGNOFF ?= build/signoff/rlc_lane
TOP_FINAL ?= build/top_flow/final
ifneq ($(wildcard $(TOP_SIGNOFF)/layout/final.v),)
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
top_spef = $(TOP_SIGNOFF)/parasitics/$(1).spef
else
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/rlc_array.v
top_spef = $(FLAT_BUILD)/extraction/rlc_array.spef
endif
# FLAT_TOP_SPEF=none times a top without routes, for development only: clocks stay ideal.
FLAT_TOP_SPEF ?=
flat_top_spef = $(if $(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF),$(call top_spef,$(1)))
FLAT_LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
flat_lane_spef = $(LANE_SIGNOFF)/parasitics/$(1).spef

FLAT_TIMING_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_CLOCK_RUNS := func_SS func_FF
FLAT_OUT ?= $(FLAT_BUILD)
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# $(1) is the run (MODE_CORNER), $(2) the report.
define flat_env
FLAT_MODE=$(call mode_of,$(1)) FLAT_CORNER=$(call corner_of,$(1)) FLAT_SDC=constraints/rlc_array.$(call mode_of,$(1)).sdc \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(call corner_of,$(1))) \
FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(call flat_lane_spef,$(call corner_of,$(1))) \
FLAT_REPORT=$(2)
endef

# The router's timer only warns where a constraint names nothing or where a SPEF names a net, pin or node
# that the netlist lacks, so each log is searched for those warnings.
define flat_warnings
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found\.|does nothing|\.spef: .*(has no|there is no))' $(1); then \
	  echo "flat: the constraints or parasitics do not match the netlist"; exit 1; fi
endef

.PHONY: FORCE flat-timing flat-clocks flat-port-groups flat-bad flat-excerpt flat-placed-netlist
FORCE:

# TOP EXTRACTION
$(FLAT_BUILD)/extraction/rlc_array.spef: $(TOP_FINAL)/rlc_array.odb flow/flat_extract.tcl
	@mkdir -p $(@D)
	FLAT_DB=$< FLAT_SPEF_OUT=$@.new $(PNR) -exit flow/flat_extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	mv $@.new $@

# SESSIONS
# One session a mode and corner, because the timer mixes corners that share a session.
FLAT_SPEF_NEEDS := $(if $(FLAT_TOP_SPEF),,$(if $(wildcard $(TOP_SIGNOFF)/layout/final.v),,$(FLAT_BUILD)/extraction/rlc_array.spef))
$(FLAT_OUT)/timing_%.rpt: FORCE $(FLAT_SPEF_NEEDS)
	@mkdir -p $(@D)
	@rm -f $@
	$(call flat_env,$*,$@.new) $(PNR) -exit flow/flat_timing.tcl > $(@D)/timing_$*.log 2>&1 || { tail -5 $(@D)/timing_$*.log; exit 1; }
	$(call flat_warnings,$(@D)/timing_$*.log)
	@mv $@.new $@
	@grep -E '^worst_' $@

# A report over its limits is kept, so that the excerpt can show the failure.
$(FLAT_OUT)/clocks_%.rpt: FORCE $(FLAT_SPEF_NEEDS)
	@mkdir -p $(@D)
	@rm -f $@
	$(call flat_env,$*,$@.new) $(PNR) -exit flow/clock_measure.tcl > $(@D)/clocks_$*.log 2>&1; status=$$?; \
	  grep -E '^(tap_spread|insertion|skew)|^flat: FAIL' $(@D)/clocks_$*.log; \
	  if grep -q '^skew ' $@.new 2>/dev/null; then mv $@.new $@; fi; exit $$status
	$(call flat_warnings,$(@D)/clocks_$*.log)

# Worst slack through each port group of the lanes, for the integration notes.
$(FLAT_OUT)/groups_%.rpt: FORCE $(FLAT_SPEF_NEEDS)
	@mkdir -p $(@D)
	@rm -f $@
	$(call flat_env,$*,$@.new) $(PNR) -exit flow/flat_port_groups.tcl > $(@D)/groups_$*.log 2>&1 || { tail -5 $(@D)/groups_$*.log; exit 1; }
	$(call flat_warnings,$(@D)/groups_$*.log)
	@mv $@.new $@
	@cat $@

flat-port-groups: $(foreach run,$(FLAT_TIMING_RUNS),$(FLAT_OUT)/groups_$(run).rpt)

flat-timing: $(foreach run,$(FLAT_TIMING_RUNS),$(FLAT_OUT)/timing_$(run).rpt)
	$(MAKE) -f tools/flat.mk flat-excerpt

flat-clocks: $(foreach run,$(FLAT_CLOCK_RUNS),$(FLAT_OUT)/clocks_$(run).rpt)
	$(MAKE) -f tools/flat.mk flat-excerpt

# EXCERPT
FLAT_EXCERPT ?= runs/flat_timing.txt
flat-excerpt:
	$(PYTHON) flow/flat_excerpt.py --reports $(FLAT_OUT) --output $(FLAT_EXCERPT) \
	  --inputs $(FLAT_TOP_NETLIST) $(if $(FLAT_SPEF_NEEDS),$(TOP_FINAL)/rlc_array.odb) $(sort $(foreach corner,SS FF,$(call flat_top_spef,$(corner)) $(call flat_lane_spef,$(corner)))) \
	    $(FLAT_LANE_NETLIST) constraints/rlc_array.func.sdc constraints/rlc_array.shift.sdc

# PLACED TOP
# A netlist of the placed top, for trying the scripts before the top is routed.
$(FLAT_BUILD)/placed/rlc_array.v: build/top_flow/6_detail_place.odb flow/flat_netlist.tcl
	@mkdir -p $(@D)
	FLAT_DB=$< FLAT_NETLIST_OUT=$@ $(PNR) -exit flow/flat_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }
flat-placed-netlist: $(FLAT_BUILD)/placed/rlc_array.v

# BAD INPUTS
# Each check must fail on a missing lane SPEF, a top SPEF cut after ten nets, an SRAM without a library and a
# lane whose tap buffer was taken out.
BAD := $(FLAT_BUILD)/bad
define expect_failure
	@if $(call flat_env,func_SS,$(BAD)/$(1).rpt) $(2) $(PNR) -exit $(3) > $(BAD)/$(1).log 2>&1; then \
	  echo "flat: $(1) passed a bad input"; exit 1; fi
	@grep -q "$(4)" $(BAD)/$(1).log || { echo "flat: $(1) failed without '$(4)'"; tail -3 $(BAD)/$(1).log; exit 1; }
	@echo "flat: $(1) failed on its bad input, as it must: $$(grep -m1 'flat: FAIL' $(BAD)/$(1).log)"
endef
flat-bad: $(FLAT_SPEF_NEEDS)
	@mkdir -p $(BAD)
	awk '/^\*D_NET/ { nets++ } nets <= 10' $(call flat_top_spef,SS) > $(BAD)/ten_nets.spef
	sed '0,/ fakeram_256x64 /s// fakeram_256x64_unknown /' $(FLAT_TOP_NETLIST) > $(BAD)/black_box.v
	$(PYTHON) flow/flat_remove_tap.py $(FLAT_TOP_NETLIST) $(BAD)/no_tap.v --lane u_lane2
	$(call expect_failure,missing_lane_spef,FLAT_LANE_SPEF=$(BAD)/missing.spef,flow/flat_timing.tcl,missing input)
	$(call expect_failure,unannotated,FLAT_TOP_SPEF=$(BAD)/ten_nets.spef,flow/flat_timing.tcl,lack parasitics)
	$(call expect_failure,black_box,FLAT_TOP_NETLIST=$(BAD)/black_box.v,flow/flat_timing.tcl,black boxes)
	$(call expect_failure,no_tap,FLAT_TOP_NETLIST=$(BAD)/no_tap.v,flow/clock_measure.tcl,clock figures over their limits)
