LANE_FLOW := flow/rlc_lane
include $(LANE_FLOW)/config.mk

LANE_BUILD ?= build/lane_flow
export FLOW_HOME ?= /opt/orfs/flow
export LANE_THREADS ?= 8
PYTHON ?= python3

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(foreach vt,LVT SLVT,$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))
LANE_MACROS := $(STAGING_MACRO) $(QUEUE_MACRO)
MACRO_LIBS := $(foreach macro,$(LANE_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
LANE_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(LANE_MACROS),$(KIT)/lef/$(macro).lef)

LANE_DESIGN ?= designs/rlc_lane.json
# Sources are read from this folder; a copy of a commit there keeps a run
# apart from edits in the working tree.
LANE_SOURCE ?= .
LANE_SDC := constraints/rlc_lane.func.sdc
SYNTH := $(LANE_BUILD)/synth
FLOORPLAN := $(LANE_BUILD)/floorplan
PLACE := $(LANE_BUILD)/place
EQ := $(LANE_BUILD)/eq

.DELETE_ON_ERROR:
.PHONY: FORCE lane-layout-views lane-views-same-pins lane-abstract-check lane-abstract-check-bad lane-cts lane-grt lane-route lane-check-bad lane-views lane-picture lane-picture-routed lane-synth lane-floorplan lane-place lane-check lane-equivalence lane-early lane-ci spine-synth

# CONTENT STAMPS
# A stage reruns when the hashes of its inputs change, not their dates: the
# stamp is rewritten only when its content differs. $(1) is the stamp, $(2)
# the inputs as shell words.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Writes a generated file only when its content changes.
define settle
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
# The checked-out RTL is synthesized for the ECO stage and for sign-off. The
# layout up to the routed lane is built from release 1.0's RTL, copied from
# git whenever that commit's rtl tree changes, so that it gives the released
# layout again.
LAYOUT_COMMIT ?= e9da252
LAYOUT_SOURCE := $(LANE_BUILD)/layout_source
LAYOUT_SYNTH := $(LANE_BUILD)/layout_synth

$(SYNTH)/files.f: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/file_list.py $(LANE_DESIGN) --root $(LANE_SOURCE) > $@.new
	$(call settle,$@)

$(SYNTH)/inputs.sha: $(SYNTH)/files.f FORCE
	$(call stamp,$@,tools/synth.tcl $(LANE_SDC) $(LANE_FLOW)/config.mk $(SYNTH)/files.f $$(cat $(SYNTH)/files.f))

# A copy of the committed sources, for runs beside work in progress.
lane-source:
	rm -rf $(LANE_BUILD)/source && mkdir -p $(LANE_BUILD)/source
	git archive HEAD rtl | tar -x -C $(LANE_BUILD)/source
	git rev-parse --short HEAD > $(LANE_BUILD)/source/COMMIT

$(SYNTH)/rlc_lane.v: $(SYNTH)/inputs.sha
	SYNTH_TOP=rlc_lane SYNTH_FILES=$(SYNTH)/files.f SYNTH_SDC=$(LANE_SDC) \
	SYNTH_BLACKBOX="$(LANE_MACROS)" SYNTH_OUT=$(SYNTH) SYNTH_THREADS=$(LANE_THREADS) \
	  gatesyn tools/synth.tcl > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@if grep -E '\[SDC-00[23]\]' $(SYNTH)/synth.log; then echo "synthesis: the constraints did not all apply"; exit 1; fi
	@grep -E 'FLOW-04[0-2]' $(SYNTH)/synth.log

lane-synth: $(SYNTH)/rlc_lane.v

$(LAYOUT_SOURCE)/TREE: FORCE
	@mkdir -p $(@D)
	@git rev-parse $(LAYOUT_COMMIT):rtl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(LAYOUT_SOURCE)/rtl; \
	  git archive $(LAYOUT_COMMIT) rtl | tar -x -C $(LAYOUT_SOURCE) && mv $@.new $@; fi

$(LAYOUT_SYNTH)/files.f: $(LAYOUT_SOURCE)/TREE FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/file_list.py $(LANE_DESIGN) --root $(LAYOUT_SOURCE) > $@.new
	$(call settle,$@)

$(LAYOUT_SYNTH)/inputs.sha: $(LAYOUT_SYNTH)/files.f FORCE
	$(call stamp,$@,tools/synth.tcl $(LANE_SDC) $(LANE_FLOW)/config.mk $$(cat $(LAYOUT_SYNTH)/files.f))

$(LAYOUT_SYNTH)/rlc_lane.v: $(LAYOUT_SYNTH)/inputs.sha
	SYNTH_TOP=rlc_lane SYNTH_FILES=$(LAYOUT_SYNTH)/files.f SYNTH_SDC=$(LANE_SDC) \
	SYNTH_BLACKBOX="$(LANE_MACROS)" SYNTH_OUT=$(LAYOUT_SYNTH) SYNTH_THREADS=$(LANE_THREADS) \
	  gatesyn tools/synth.tcl > $(LAYOUT_SYNTH)/synth.log 2>&1 || { tail -20 $(LAYOUT_SYNTH)/synth.log; exit 1; }
	@if grep -E '\[SDC-00[23]\]' $(LAYOUT_SYNTH)/synth.log; then echo "synthesis: the constraints did not all apply"; exit 1; fi
	@grep -E 'FLOW-04[0-2]' $(LAYOUT_SYNTH)/synth.log

# FLOORPLAN
$(FLOORPLAN)/inputs.sha: $(LAYOUT_SYNTH)/rlc_lane.v FORCE
	$(call stamp,$@,$(LAYOUT_SYNTH)/rlc_lane.v $(LANE_SDC) $(LANE_FLOW)/config.mk $(LANE_FLOW)/floorplan.py \
	  $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/load.tcl $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/scan_swap.tcl)

$(FLOORPLAN)/rlc_lane.odb: $(FLOORPLAN)/inputs.sha
	$(PYTHON) $(LANE_FLOW)/floorplan.py --netlist $(LAYOUT_SYNTH)/rlc_lane.v --config $(LANE_FLOW)/config.mk \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) --out $(FLOORPLAN)/outline.tcl
	LANE_NETLIST=$(LAYOUT_SYNTH)/rlc_lane.v LANE_SDC=$(LANE_SDC) LANE_FLOORPLAN_TCL=$(FLOORPLAN)/outline.tcl \
	LANE_STAGE_OUT=$(FLOORPLAN)/rlc_lane \
	  laypnr -exit $(LANE_FLOW)/floorplan.tcl > $(FLOORPLAN)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN)/floorplan.log; exit 1; }
	@$(call unmatched,$(FLOORPLAN)/floorplan.log)

lane-floorplan: $(FLOORPLAN)/rlc_lane.odb

# A constraint that names nothing only warns in the router's timer, so the
# stage logs are searched for those warnings.
define unmatched
if grep -E '\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' $(1); then \
  echo "constraints: some name matches nothing"; exit 1; fi
endef

# PLACEMENT
$(PLACE)/inputs.sha: $(FLOORPLAN)/rlc_lane.odb FORCE
	$(call stamp,$@,$(FLOORPLAN)/rlc_lane.def $(LANE_SDC) $(LANE_FLOW)/config.mk $(LANE_FLOW)/load.tcl \
	  $(LANE_FLOW)/place.tcl $(LANE_FLOW)/scan_stitch.tcl)

$(PLACE)/rlc_lane.odb: $(PLACE)/inputs.sha
	LANE_SDC=$(LANE_SDC) LANE_STAGE_IN=$(FLOORPLAN)/rlc_lane LANE_STAGE_OUT=$(PLACE)/rlc_lane \
	  laypnr -exit $(LANE_FLOW)/place.tcl > $(PLACE)/place.log 2>&1 || { tail -20 $(PLACE)/place.log; exit 1; }
	@$(call unmatched,$(PLACE)/place.log)
	@grep -E '^(worst slack|tns|Design area)' $(PLACE)/place.log

lane-place: $(PLACE)/rlc_lane.odb

# CLOCK TREE
# The tree and the repairs after it time the slow and fast corners together.
CTS := $(LANE_BUILD)/cts
$(CTS)/inputs.sha: $(PLACE)/rlc_lane.odb FORCE
	$(call stamp,$@,$(PLACE)/rlc_lane.def $(LANE_SDC) $(LANE_FLOW)/config.mk $(LANE_FLOW)/load.tcl $(LANE_FLOW)/cts.tcl $(LANE_FLOW)/hold_share.tcl)

$(CTS)/rlc_lane.odb: $(CTS)/inputs.sha
	LANE_CORNERS=slow,fast LANE_SDC=$(LANE_SDC) LANE_STAGE_IN=$(PLACE)/rlc_lane LANE_STAGE_OUT=$(CTS)/rlc_lane \
	  laypnr -exit $(LANE_FLOW)/cts.tcl > $(CTS)/cts.log 2>&1 || { tail -20 $(CTS)/cts.log; exit 1; }
	@$(call unmatched,$(CTS)/cts.log)
	@cat $(CTS)/rlc_lane.sram_clock.rpt $(CTS)/rlc_lane.hold_buffers.rpt

# Fails when hold buffers reach HOLD_BUFFER_PCT of the cell area.
define hold_share
awk -v limit=$(HOLD_BUFFER_PCT) '$$1 == "hold_share_pct" { found = 1; if ($$2 >= limit) { \
  print "hold buffers take " $$2 "% of cell area, limit " limit "%"; exit 1 } } \
  END { if (!found) { print "no hold buffer figure in $(1)"; exit 1 } }' $(1)
endef

lane-cts: $(CTS)/rlc_lane.odb
	@$(call hold_share,$(CTS)/rlc_lane.hold_buffers.rpt)

# GLOBAL ROUTE
GRT := $(LANE_BUILD)/grt
$(GRT)/inputs.sha: $(CTS)/rlc_lane.odb lane-cts FORCE
	$(call stamp,$@,$(CTS)/rlc_lane.def $(LANE_SDC) $(LANE_FLOW)/config.mk $(LANE_FLOW)/load.tcl $(LANE_FLOW)/grt.tcl $(LANE_FLOW)/hold_share.tcl)

$(GRT)/rlc_lane.odb: $(GRT)/inputs.sha
	LANE_CORNERS=slow,fast LANE_SDC=$(LANE_SDC) LANE_STAGE_IN=$(CTS)/rlc_lane LANE_STAGE_OUT=$(GRT)/rlc_lane \
	  laypnr -exit $(LANE_FLOW)/grt.tcl > $(GRT)/grt.log 2>&1 || { tail -20 $(GRT)/grt.log; exit 1; }
	@$(call unmatched,$(GRT)/grt.log)
	@grep -E '^(slow|fast) corner|^worst slack|^tns|^Design area|overflow' $(GRT)/grt.log | tail -12

lane-grt: $(GRT)/rlc_lane.odb
	@$(call hold_share,$(GRT)/rlc_lane.hold_buffers.rpt)

# DETAILED ROUTE AND FILL
ROUTE := $(LANE_BUILD)/route
$(ROUTE)/inputs.sha: $(GRT)/rlc_lane.odb lane-grt FORCE
	$(call stamp,$@,$(GRT)/rlc_lane.def $(LANE_SDC) $(LANE_FLOW)/config.mk $(LANE_FLOW)/load.tcl $(LANE_FLOW)/route.tcl $(LANE_FLOW)/hold_share.tcl)

$(ROUTE)/rlc_lane.odb: $(ROUTE)/inputs.sha
	LANE_CORNERS=slow,fast LANE_SDC=$(LANE_SDC) LANE_STAGE_IN=$(GRT)/rlc_lane LANE_STAGE_OUT=$(ROUTE)/rlc_lane \
	  laypnr -exit $(LANE_FLOW)/route.tcl > $(ROUTE)/route.log 2>&1 || { tail -20 $(ROUTE)/route.log; exit 1; }
	@$(call unmatched,$(ROUTE)/route.log)
	@grep -E '^(slow|fast) corner|^worst slack|^tns|^Design area|violations' $(ROUTE)/route.log | tail -12

# FUNCTIONAL ECO
# The checked-out RTL's changes to the next state of registers are carried
# into the routed lane of release 1.0 as new fan-in cones, which gives the
# final lane.
FINAL := $(LANE_BUILD)/final
$(FINAL)/inputs.sha: $(ROUTE)/rlc_lane.odb $(SYNTH)/rlc_lane.v $(LAYOUT_SYNTH)/rlc_lane.v FORCE
	$(call stamp,$@,$(ROUTE)/rlc_lane.def $(LAYOUT_SYNTH)/rlc_lane.v $(SYNTH)/rlc_lane.v $(LANE_SDC) $(LANE_FLOW)/config.mk \
	  $(LANE_FLOW)/load.tcl $(LANE_FLOW)/eco_fix.tcl flow/eco_cones.py $(LANE_FLOW)/hold_share.tcl)

$(FINAL)/rlc_lane.odb: $(FINAL)/inputs.sha
	LANE_CORNERS=slow,fast LANE_SDC=$(LANE_SDC) LANE_STAGE_IN=$(ROUTE)/rlc_lane LANE_STAGE_OUT=$(FINAL)/rlc_lane \
	LAYOUT_NETLIST=$(LAYOUT_SYNTH)/rlc_lane.v FIX_NETLIST=$(SYNTH)/rlc_lane.v \
	  laypnr -exit $(LANE_FLOW)/eco_fix.tcl > $(FINAL)/eco_fix.log 2>&1 || { tail -20 $(FINAL)/eco_fix.log; exit 1; }
	@$(call unmatched,$(FINAL)/eco_fix.log)
	@grep -E '^eco_cones:|^fix:|^(slow|fast) corner|^worst slack|^tns|^Design area' $(FINAL)/eco_fix.log | tail -16
	@if [ -s $(FINAL)/rlc_lane.route_drc.rpt ]; then echo "fix: the router left violations"; exit 1; fi

# GDS

# KLayout merges the kit's cell layouts into the routed DEF. Its technology
# file names the LEFs relative to the DEF's folder, so a copy with these
# LEFs is written beside the DEF.
$(FINAL)/rlc_lane.gds: $(FINAL)/rlc_lane.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(FINAL)/klayout.lyt --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(LANE_LEFS) \
	  --reference-dir $(FINAL) > $(FINAL)/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL)/rlc_lane.def \
	  -rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	@if grep -iE 'warn.*via|error' $(FINAL)/gds.log; then echo "gds: the merge lost shapes"; rm -f $@; exit 1; fi
	@ls -l $@

lane-route: $(FINAL)/rlc_lane.gds
	@$(call hold_share,$(FINAL)/rlc_lane.hold_buffers.rpt)

# FLOORPLAN AND SCAN TARGETS
lane-check: $(PLACE)/rlc_lane.odb
	$(PYTHON) flow/check_floorplan.py --def $(PLACE)/rlc_lane.def --config $(LANE_FLOW)/config.mk \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef))

# The same check must fail on a placed design with known faults.
lane-check-bad:
	@if $(PYTHON) flow/check_floorplan.py --def tests/cases/lane_floorplan_bad.def --config $(LANE_FLOW)/config.mk \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)); then echo "floorplan check: passed a bad input"; exit 1; \
	  else echo "floorplan check: failed on the bad input, as it must"; fi

include tools/equivalence.mk

# EARLY SIGN-OFF
lane-early: $(PLACE)/rlc_lane.odb
	signoff run signoff/rlc_lane.toml -j $(LANE_THREADS) --early $(PLACE)/rlc_lane.def --out $(LANE_BUILD)/signoff_early

lane-ci: lane-place lane-check lane-equivalence lane-early

# SPINE COUNT
# The spine is synthesized with the lanes as boxes to count its own cells.
SPINE := $(LANE_BUILD)/spine_synth
$(SPINE)/files.f: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/file_list.py design.json --root $(LANE_SOURCE) --drop 'rtl/mem/models/*' > $@.new
	$(call settle,$@)

$(SPINE)/inputs.sha: $(SPINE)/files.f FORCE
	$(call stamp,$@,tools/synth.tcl constraints/rlc_array.func.sdc $(SPINE)/files.f $$(cat $(SPINE)/files.f))

$(SPINE)/rlc_array.v: $(SPINE)/inputs.sha
	SYNTH_TOP=rlc_array SYNTH_FILES=$(SPINE)/files.f SYNTH_SDC=constraints/rlc_array.func.sdc \
	SYNTH_BLACKBOX="rlc_lane fakeram_256x128 fakeram_256x64 fakeram7_2048x39" SYNTH_OUT=$(SPINE) \
	SYNTH_THREADS=$(LANE_THREADS) gatesyn tools/synth.tcl > $(SPINE)/synth.log 2>&1 || { tail -20 $(SPINE)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SPINE)/synth.log

spine-synth: $(SPINE)/rlc_array.v

# ABSTRACT
# The views come from the final lane where it has been built, else from the
# placed one. The routed lane of release 1.0 keeps views of its own, whose
# abstract the final lane's must equal.
LAYOUT_VIEWS := $(LANE_BUILD)/layout_views
$(LAYOUT_VIEWS)/rlc_lane.lef: $(ROUTE)/rlc_lane.odb $(LANE_FLOW)/views.tcl
	@mkdir -p $(@D)
	@for view in slow:SS fast:FF typical:TT; do \
	  role=$${view%%:*}; corner=$${view##*:}; \
	  LANE_SDC=$(LANE_SDC) LANE_STAGE_IN=$(ROUTE)/rlc_lane LANE_VIEW_ROUTED=1 \
	  LANE_VIEWS=$(LAYOUT_VIEWS) LANE_VIEW_ROLE=$$role LANE_CORNER=$$corner \
	    laypnr -exit $(LANE_FLOW)/views.tcl > $(LAYOUT_VIEWS)/views_$$role.log 2>&1 || { tail -20 $(LAYOUT_VIEWS)/views_$$role.log; exit 1; }; \
	done

lane-layout-views: $(LAYOUT_VIEWS)/rlc_lane.lef

VIEWS := $(LANE_BUILD)/views

# The ECO keeps every pin, so the final lane's abstract must match the
# released one line for line.
lane-views-same-pins: $(VIEWS)/rlc_lane.lef $(LAYOUT_VIEWS)/rlc_lane.lef
	@test "$(VIEW_ROUTED)" = 1 || { echo "views: the final lane's views are not built"; exit 1; }
	@cmp $(VIEWS)/rlc_lane.lef $(LAYOUT_VIEWS)/rlc_lane.lef && echo "views: the final lane's LEF is the released one"
VIEW_STAGE := $(if $(wildcard $(FINAL)/rlc_lane.odb),$(FINAL),$(PLACE))
VIEW_ROUTED := $(if $(wildcard $(FINAL)/rlc_lane.odb),1,0)
# The stage is chosen when make starts, and a stamp of it makes views taken
# from the placed lane give way to the routed one in a later call.
$(VIEWS)/stage: FORCE
	@mkdir -p $(@D)
	@echo $(VIEW_STAGE) > $@.new
	$(call settle,$@)

$(VIEWS)/rlc_lane.lef: $(VIEW_STAGE)/rlc_lane.odb $(LANE_FLOW)/views.tcl $(VIEWS)/stage
	@mkdir -p $(@D)
	@echo "views from $(VIEW_STAGE)"
	@for view in slow:SS fast:FF typical:TT; do \
	  role=$${view%%:*}; corner=$${view##*:}; \
	  LANE_SDC=$(LANE_SDC) LANE_STAGE_IN=$(VIEW_STAGE)/rlc_lane LANE_VIEW_ROUTED=$(VIEW_ROUTED) \
	  LANE_VIEWS=$(VIEWS) LANE_VIEW_ROLE=$$role LANE_CORNER=$$corner \
	    laypnr -exit $(LANE_FLOW)/views.tcl > $(VIEWS)/views_$$role.log 2>&1 || { tail -20 $(VIEWS)/views_$$role.log; exit 1; }; \
	done

lane-views: $(VIEWS)/rlc_lane.lef

# ABSTRACT CHECK
# Every shape of the GDS lies inside the outline, the LEF's SIZE is that
# outline, and its obstructions cover the drawn metal. The bad cases spoil
# the good pair one fault at a time, and each must fail with its message.
ABSTRACT_CHECK := $(PYTHON) $(LANE_FLOW)/check_abstract.py
ABSTRACT_BAD := $(LANE_BUILD)/abstract_bad
lane-abstract-check: $(FINAL)/rlc_lane.gds $(VIEWS)/rlc_lane.lef
	@test "$(VIEW_ROUTED)" = 1 || { echo "abstract: the views do not come from the routed lane"; exit 1; }
	$(ABSTRACT_CHECK) --gds $(FINAL)/rlc_lane.gds --lef $(VIEWS)/rlc_lane.lef

define abstract_must_fail
@if $(ABSTRACT_CHECK) --gds $(1) --lef $(2) > $(ABSTRACT_BAD)/$(3).log 2>&1; then \
  cat $(ABSTRACT_BAD)/$(3).log; echo "abstract check: passed the $(3) case"; exit 1; fi
@grep -E '$(4)' $(ABSTRACT_BAD)/$(3).log || { cat $(ABSTRACT_BAD)/$(3).log; echo "abstract check: $(3) failed without '$(4)'"; exit 1; }
endef

lane-abstract-check-bad: $(FINAL)/rlc_lane.gds $(VIEWS)/rlc_lane.lef
	@mkdir -p $(ABSTRACT_BAD)
	$(PYTHON) tests/cases/abstract_bad.py --gds $(FINAL)/rlc_lane.gds --lef $(VIEWS)/rlc_lane.lef --out $(ABSTRACT_BAD)
	$(call abstract_must_fail,$(ABSTRACT_BAD)/edge_wire.gds,$(VIEWS)/rlc_lane.lef,edge_wire,FAIL M3 \(30/0\) has 1 shapes past the outline)
	$(call abstract_must_fail,$(FINAL)/rlc_lane.gds,$(ABSTRACT_BAD)/obstruction_past.lef,obstruction_past,FAIL obstruction on M2 reaches past)
	$(call abstract_must_fail,$(FINAL)/rlc_lane.gds,$(ABSTRACT_BAD)/obstruction_missing.lef,obstruction_missing,FAIL .* drawn M1 lie under no obstruction)
	$(call abstract_must_fail,$(FINAL)/rlc_lane.gds,$(ABSTRACT_BAD)/size.lef,size,FAIL the LEF.s SIZE)
	$(call abstract_must_fail,$(FINAL)/rlc_lane.gds,$(ABSTRACT_BAD)/supply_layer.lef,supply_layer,FAIL supply pin VDD is on)
	@echo "abstract check: failed on every bad case, as it must"

# PICTURE
lane-picture: $(PLACE)/rlc_lane.odb
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen LANE_PICTURE_DEF=$(PLACE)/rlc_lane.def LANE_PICTURE=doc/img/rlc_lane_placed.png \
	  openroad -no_init -exit $(LANE_FLOW)/picture.tcl > $(PLACE)/picture.log 2>&1
	@ls -l doc/img/rlc_lane_placed.png

lane-picture-routed: $(FINAL)/rlc_lane.odb
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen LANE_PICTURE_DEF=$(FINAL)/rlc_lane.def LANE_PICTURE=doc/img/rlc_lane_routed.png \
	  openroad -no_init -exit $(LANE_FLOW)/picture.tcl > $(FINAL)/picture.log 2>&1
	@ls -l doc/img/rlc_lane_routed.png
