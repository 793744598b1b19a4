# HAND-OFF VIEWS
# These rules only read the final databases and build neither level.

include flow/rlc_lane/config.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 2
export LANE_THREADS := $(THREADS)
PYTHON ?= python3
PNR := laypnr

LANE_BUILD ?= build/lane_flow
TOP_BUILD ?= build/top_flow
LANE_DB := $(LANE_BUILD)/final/rlc_lane.odb
TOP_DB := $(TOP_BUILD)/final/rlc_array.odb
# The abstract that the top's router and sign-off read.
LANE_ABSTRACT ?= build/lane_flow/views/rlc_lane.lef

HANDOFF ?= build/handoff
LANE_OUT := $(HANDOFF)/rlc_lane
TOP_OUT := $(HANDOFF)/rlc_array
VIEWS_BUILD ?= build/views
export VIEWS_WORK := $(VIEWS_BUILD)/work
LOGS := $(VIEWS_BUILD)/logs
CORNERS := SS TT FF

KIT := $(FLOW_HOME)/platforms/asap7
KIT_CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.DELETE_ON_ERROR:
.PHONY: views views-check views-check-bad

# A constraint that names nothing only warns in the router's timer.
define unmatched
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' $(1); then \
	  echo "constraints: some name matches nothing"; exit 1; fi
endef

# LANE
LANE_SCRIPTS := flow/rlc_lane/handoff.tcl flow/rlc_lane/load.tcl constraints/rlc_lane.func.sdc
define lane_corner
$(LANE_OUT)/rlc_lane_$(1).lib: $(LANE_DB) $(LANE_SCRIPTS)
	@mkdir -p $(LANE_OUT) $(LOGS)
	LANE_CORNER=$(1) LANE_STAGE_IN=$(basename $(LANE_DB)) LANE_HANDOFF=$(LANE_OUT) LANE_SDC=constraints/rlc_lane.func.sdc \
	  $(PNR) -exit flow/rlc_lane/handoff.tcl > $(LOGS)/rlc_lane_$(1).log 2>&1 || { tail -20 $(LOGS)/rlc_lane_$(1).log; exit 1; }
	$$(call unmatched,$(LOGS)/rlc_lane_$(1).log)
	@grep -A2 '^handoff:' $(LOGS)/rlc_lane_$(1).log
$(LANE_OUT)/rlc_lane_$(1).spef: $(LANE_OUT)/rlc_lane_$(1).lib ; @test -f $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call lane_corner,$(corner))))
$(LANE_OUT)/rlc_lane.v $(LANE_OUT)/rlc_lane.pg.v: $(LANE_OUT)/rlc_lane_SS.lib ; @test -f $@

$(LANE_OUT)/rlc_lane.gds: $(LANE_BUILD)/final/rlc_lane.gds
	@mkdir -p $(@D)
	cp $< $@

$(LANE_OUT)/rlc_lane.lef: $(LANE_ABSTRACT)
	@mkdir -p $(@D)
	cp $< $@

$(LANE_OUT)/rlc_lane.%.sdc: constraints/rlc_lane.%.sdc
	@mkdir -p $(@D)
	cp $< $@

LANE_VIEWS := $(addprefix $(LANE_OUT)/rlc_lane,.gds .lef .v .pg.v .func.sdc .shift.sdc \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))

# TOP
TOP_SCRIPTS := flow/rlc_array/handoff.tcl constraints/rlc_array.func.sdc
define top_corner
$(TOP_OUT)/rlc_array_$(1).lib: $(TOP_DB) $(TOP_SCRIPTS) $(LANE_OUT)/rlc_lane_$(1).lib
	@mkdir -p $(TOP_OUT) $(LOGS)
	TOP_CORNER=$(1) TOP_DB=$(TOP_DB) TOP_HANDOFF=$(TOP_OUT) LANE_HANDOFF=$(LANE_OUT) \
	  $(PNR) -exit flow/rlc_array/handoff.tcl > $(LOGS)/rlc_array_$(1).log 2>&1 || { tail -20 $(LOGS)/rlc_array_$(1).log; exit 1; }
	$$(call unmatched,$(LOGS)/rlc_array_$(1).log)
	@grep -A2 '^handoff:' $(LOGS)/rlc_array_$(1).log
$(TOP_OUT)/rlc_array_$(1).spef: $(TOP_OUT)/rlc_array_$(1).lib ; @test -f $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call top_corner,$(corner))))
$(TOP_OUT)/rlc_array.v $(TOP_OUT)/rlc_array.pg.v $(TOP_OUT)/rlc_array.lef: $(TOP_OUT)/rlc_array_SS.lib ; @test -f $@

$(TOP_OUT)/rlc_array.gds: $(TOP_BUILD)/final/rlc_array.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_OUT)/rlc_array.%.sdc: constraints/rlc_array.%.sdc
	@mkdir -p $(@D)
	cp $< $@

TOP_VIEWS := $(addprefix $(TOP_OUT)/rlc_array,.gds .lef .v .pg.v .func.sdc .shift.sdc \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))

# MANIFEST
$(HANDOFF)/manifest.csv: $(LANE_VIEWS) $(TOP_VIEWS) flow/handoff/manifest.py
	$(PYTHON) flow/handoff/manifest.py --out $@ \
	  --level rlc_lane $(LANE_DB) $(LANE_VIEWS) \
	  --level rlc_array $(TOP_DB) $(TOP_VIEWS)
	@cat $@

views: $(HANDOFF)/manifest.csv

# CHECKS
CHECK_VIEWS := $(PYTHON) flow/handoff/check_views.py $(addprefix --cell-lef ,$(KIT_CELL_LEFS))
views-check: $(HANDOFF)/manifest.csv
	$(CHECK_VIEWS) --handoff $(HANDOFF)

# Every check must fail on a copy of the views with one fault, and name it.
BAD := $(VIEWS_BUILD)/bad
views-check-bad: $(HANDOFF)/manifest.csv
	rm -rf $(BAD)
	$(PYTHON) flow/handoff/bad_views.py --handoff $(HANDOFF) --level rlc_lane --out $(BAD)
	@for case in $(BAD)/*/; do \
	  expected=$$(cat $$case/expected); \
	  levels=$$(cat $$case/levels 2>/dev/null || echo rlc_lane); \
	  if $(CHECK_VIEWS) --handoff $$case $$(printf -- '--level %s ' $$levels) > $$case/check.log 2>&1; then \
	    echo "views check: passed the bad input $$case"; exit 1; fi; \
	  grep -qF -- "$$expected" $$case/check.log || { echo "views check: $$case failed without \"$$expected\""; \
	    cat $$case/check.log; exit 1; }; \
	  echo "views check: $$(basename $$case) failed, as it must: $$expected"; \
	done
