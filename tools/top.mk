# TOP LEVEL: rlc_array with the lanes and the SRAMs as black boxes
# make -f tools/top.mk top-place

include flow/rlc_array/config.mk
include flow/rlc_array/finish.mk

TOP_BUILD ?= build/top_flow
export TOP_BUILD
export TOP_SDC := constraints/rlc_array.func.sdc
FLOW := flow/rlc_array
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PNR := laypnr
SYNTH := gatesyn

# LANE VIEWS
# The routed lane's abstract once it exists, else a stand-in made from the lane's ports and budgets. The
# lane keeps every drawn shape inside its outline, so the router, the GDS merge and sign-off all read
# its own abstract and layout. The layout stages and the final reports read the views of the final lane.
LANE_FINAL_VIEWS ?= build/lane_flow/views
LANE_VIEWS ?= $(LANE_FINAL_VIEWS)
LANE_GDS ?= build/lane_flow/final/rlc_lane.gds
ifneq ($(wildcard $(LANE_VIEWS)/rlc_lane.lef),)
export LANE_LEF := $(LANE_VIEWS)/rlc_lane.lef
export LANE_LIB := $(LANE_VIEWS)/rlc_lane_slow.lib
else
export LANE_LEF := $(TOP_BUILD)/lane/rlc_lane.lef
export LANE_LIB := $(TOP_BUILD)/lane/rlc_lane.lib
endif

# CONTENT STAMPS
# A stamp holds the checksums of its inputs and is rewritten only when they change, so a stage reruns
# on a change of content and never on a change of date alone.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
FORCE:
.DELETE_ON_ERROR:
.PHONY: FORCE top-handoff top-synth top-place top-picture top-check top-check-bad top-cts top-grt top-route top-picture-routed \
  top-congestion top-power-sources \
  top-grid-check top-grid-check-bad

# PLACEHOLDER LANE
$(TOP_BUILD)/lane/inputs.md5: rtl/rlc_lane.sv $(FLOW)/lane_placeholder.py FORCE ; $(stamp)
$(TOP_BUILD)/lane/rlc_lane.lef: $(TOP_BUILD)/lane/inputs.md5
	python3 $(FLOW)/lane_placeholder.py --rtl rtl/rlc_lane.sv --lef $@ --lib $(TOP_BUILD)/lane/rlc_lane.lib
$(TOP_BUILD)/lane/rlc_lane.lib: $(TOP_BUILD)/lane/rlc_lane.lef

# COMMITTED SOURCES
# The layout is built from the RTL of a commit, copied here whenever that commit's rtl tree changes, so
# that edits in progress in the working tree never reach a layout run. The layout and the equivalence
# netlist come from the checked-out commit's RTL, in two synthesis runs of their own.
# $(1) is the folder, $(2) the commit.
define committed_rtl
$(shell tree=$$(git rev-parse $(2):rtl); if [ -z "$$tree" ]; then exit; fi; \
  if [ "$$(cat $(1)/TREE 2>/dev/null)" != "$$tree" ]; then rm -rf $(1); mkdir -p $(1); \
  git archive $(2) rtl | tar -x -C $(1) && echo $$tree > $(1)/TREE; fi; echo $(1)/rtl)
endef
LAYOUT_COMMIT ?= HEAD
TOP_SOURCE := $(TOP_BUILD)/source
TOP_RTL := $(call committed_rtl,$(TOP_SOURCE),HEAD)
LAYOUT_RTL := $(call committed_rtl,$(TOP_BUILD)/layout_source,$(LAYOUT_COMMIT))
ifeq ($(and $(TOP_RTL),$(LAYOUT_RTL)),)
$(error top: no committed rtl tree to build from)
endif

# SYNTHESIS
# $(1) is the rtl folder, $(2) the output folder, $(3) the log's name.
rtl_files = $(1)/rlc_pkg.sv $(sort $(wildcard $(1)/lib/*.sv)) $(sort $(wildcard $(1)/mem/*.sv)) \
  $(1)/rlc_lane.sv $(sort $(wildcard $(1)/spine/*.sv)) $(1)/rlc_array.sv
BOXES := rlc_lane fakeram_256x128 fakeram_256x64 fakeram7_2048x39
# The RVT buffers are read for the port driver that the constraints name.
DRIVER_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
define synthesis
$(2)/inputs.md5: $(call rtl_files,$(1)) tools/synth.tcl $(TOP_SDC) $(LANE_LIB) FORCE ; $$(stamp)
$(2)/rlc_array.v: $(2)/inputs.md5
	@mkdir -p $(2) $(TOP_BUILD)/logs
	printf '%s\n' $(call rtl_files,$(1)) > $(2)/files.f
	SYNTH_TOP=rlc_array SYNTH_OUT=$(2) SYNTH_SDC=$(TOP_SDC) SYNTH_FILES=$(2)/files.f \
	SYNTH_BLACKBOX="$(BOXES)" SYNTH_EXTRA_LIBS="$(DRIVER_LIB) $(LANE_LIB)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTH) tools/synth.tcl > $(TOP_BUILD)/logs/$(3).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(3).log; exit 1; }
	@if grep -E '\[SDC-00[23]\]' $(TOP_BUILD)/logs/$(3).log; then echo "synthesis: the constraints did not all apply"; exit 1; fi
	@grep -E 'FLOW-04[0-2]' $(TOP_BUILD)/logs/$(3).log
endef
$(eval $(call synthesis,$(TOP_RTL),$(TOP_BUILD)/synth,synth))
$(eval $(call synthesis,$(LAYOUT_RTL),$(TOP_BUILD)/layout_synth,layout_synth))
top-synth: $(TOP_BUILD)/synth/rlc_array.v

# FLOORPLAN PLAN
export NETLIST ?= $(TOP_BUILD)/layout_synth/rlc_array.v
PLAN_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_2048x39.lef
LIMITS := signoff/rlc_array.limits.toml
$(TOP_BUILD)/plan.md5: $(NETLIST) $(LAYOUT_RTL)/rlc_array.sv $(FLOW)/floorplan.py $(LANE_LEF) $(LIMITS) FORCE ; $(stamp)
$(TOP_BUILD)/floorplan_plan.tcl: $(TOP_BUILD)/plan.md5
	@mkdir -p $(TOP_BUILD)/logs
	python3 $(FLOW)/floorplan.py --netlist $(NETLIST) --rtl $(LAYOUT_RTL)/rlc_array.sv $(addprefix --lef ,$(PLAN_LEFS)) --lane-lef $(LANE_LEF) \
	  --limits $(LIMITS) --floorplan $@ --pins $(TOP_BUILD)/pins_plan.tcl > $(TOP_BUILD)/logs/plan.log 2>&1 \
	  || { cat $(TOP_BUILD)/logs/plan.log; exit 1; }
	@cat $(TOP_BUILD)/logs/plan.log
$(TOP_BUILD)/pins_plan.tcl: $(TOP_BUILD)/floorplan_plan.tcl

# A constraint that names nothing only warns in the router's timer, so every log is searched for it.
define unmatched
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' $(1); then \
	  echo "constraints: some name matches nothing"; exit 1; fi
endef

# STAGES
# Each stage reads the previous stage's database and writes its own database and DEF.
COMMON := $(FLOW)/setup.tcl $(FLOW)/config.mk $(TOP_SDC) $(LANE_LIB)
define stage
$(TOP_BUILD)/$(1).md5: $(FLOW)/$(1).tcl $(COMMON) $(2) FORCE ; $$(stamp)
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).md5
	@mkdir -p $(TOP_BUILD)/logs
	$(PNR) -exit $(FLOW)/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || (tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1)
	$$(call unmatched,$(TOP_BUILD)/logs/$(1).log)
	@grep -h "^scan:\|^Design area" $(TOP_BUILD)/logs/$(1).log || true
endef
$(eval $(call stage,1_floorplan,$(TOP_BUILD)/floorplan_plan.tcl $(NETLIST) $(LANE_LEF)))
$(eval $(call stage,2_pins,$(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/pins_plan.tcl))
$(eval $(call stage,3_pdn,$(TOP_BUILD)/2_pins.odb))

# GRID CHECK
# The kit's deck on the grid's upper layers, with the plain V7 enclosure rule, before anything is placed.
GRID_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(PLAN_LEFS) $(LANE_LEF)
GRID_DRC := python3 $(FLOW)/grid_drc.py $(addprefix --lef ,$(GRID_LEFS)) --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
top-grid-check: $(TOP_BUILD)/3_pdn.odb
	$(GRID_DRC) --def $(TOP_BUILD)/3_pdn.def --out $(TOP_BUILD)/reports/grid_drc > $(TOP_BUILD)/logs/grid_drc.log 2>&1 \
	  || { grep '^grid_drc' $(TOP_BUILD)/logs/grid_drc.log; exit 1; }
	@grep '^grid_drc' $(TOP_BUILD)/logs/grid_drc.log

# The same grid with full via stacks (20 rows of V6 under 21 of V7, M6 pads 1.54 um tall) must fail.
GRID_BAD := $(TOP_BUILD)/grid_bad
top-grid-check-bad: $(TOP_BUILD)/2_pins.odb
	@mkdir -p $(GRID_BAD)/logs
	cp $(TOP_BUILD)/2_pins.odb $(GRID_BAD)/
	TOP_BUILD=$(GRID_BAD) PDN_STACK_ROWS=40 $(PNR) -exit $(FLOW)/3_pdn.tcl > $(GRID_BAD)/logs/3_pdn.log 2>&1
	@if $(GRID_DRC) --def $(GRID_BAD)/3_pdn.def --out $(GRID_BAD)/grid_drc > $(GRID_BAD)/logs/grid_drc.log 2>&1; then \
	  echo "grid check: passed a bad input"; exit 1; fi
	@for rule in "M6.W.2" "V7 with M7 short"; do grep -q "^grid_drc: $$rule" $(GRID_BAD)/logs/grid_drc.log \
	  || { echo "grid check: missed $$rule"; exit 1; }; done
	@echo "grid check: failed on the bad input, as it must"
$(eval $(call stage,4_scan,$(TOP_BUILD)/3_pdn.odb $(FLOW)/scan.tcl))
$(eval $(call stage,5_global_place,$(TOP_BUILD)/4_scan.odb $(FLOW)/scan.tcl))
$(eval $(call stage,6_detail_place,$(TOP_BUILD)/5_global_place.odb))
top-place: $(TOP_BUILD)/reports/6_detail_place/setup.rpt

# REPORTS
# Placed timing is read back from the saved database, as sign-off reads it.
$(TOP_BUILD)/reports/6_detail_place.md5: $(TOP_BUILD)/6_detail_place.odb $(FLOW)/report.tcl FORCE ; $(stamp)
$(TOP_BUILD)/reports/6_detail_place/setup.rpt: $(TOP_BUILD)/reports/6_detail_place.md5
	STAGE=6_detail_place $(PNR) -exit $(FLOW)/report.tcl > $(TOP_BUILD)/logs/report_6_detail_place.log 2>&1
	$(call unmatched,$(TOP_BUILD)/logs/report_6_detail_place.log)
	@grep -h "^Design area\|^wns\|^tns\|^worst slack\|^cells" $(TOP_BUILD)/logs/report_6_detail_place.log

# PLACEMENT CHECK
CHECK_LEFS := $(PLAN_LEFS) $(LANE_LEF)
CHECK := python3 $(FLOW)/check_placement.py --config $(FLOW)/config.mk $(addprefix --lef ,$(CHECK_LEFS))
top-check: $(TOP_BUILD)/6_detail_place.odb
	$(CHECK) --def $(TOP_BUILD)/6_detail_place.def

# The same check must fail on the placed design with a lane turned the wrong way, an SRAM on its side
# and one scan link cut.
$(TOP_BUILD)/check_bad.def: $(TOP_BUILD)/6_detail_place.odb
	sed -e 's/^\(    - u_lane2 rlc_lane + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' \
	    -e 's/^\(    - [^ ]*g_bank\\\[0\\\][^ ]* fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 E ;/' \
	    -e '0,/( [^ ]* SI ) /s/( [^ ]* SI ) //' $(TOP_BUILD)/6_detail_place.def > $@
top-check-bad: $(TOP_BUILD)/check_bad.def
	@if $(CHECK) --def $< > $(TOP_BUILD)/logs/check_bad.log; then echo "placement check: passed a bad input"; exit 1; fi
	@for fault in "lanes: u_lane2" "macros: .*g_bank\[0\].* turned E" "chains: chain"; do \
	  grep -q "$$fault" $(TOP_BUILD)/logs/check_bad.log || { echo "placement check: missed $$fault"; exit 1; }; done
	@echo "placement check: failed on the bad input, as it must"

# PICTURE
doc/img/rlc_array_placed.png: $(TOP_BUILD)/6_detail_place.odb $(FLOW)/picture.tcl $(FLOW)/shrink_image.py
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(LANE_LEF) DEF=$(TOP_BUILD)/6_detail_place.def IMAGE=$(TOP_BUILD)/placed_full.png \
	  openroad -exit -no_init $(FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	python3 $(FLOW)/shrink_image.py $(TOP_BUILD)/placed_full.png $@ 900
top-picture: doc/img/rlc_array_placed.png

# STAGES AFTER PLACEMENT
# From the tree on, each stage times the slow and fast corners together, with the lanes' views of both.
export PNR_SETTINGS := tools/laypnr_settings.tcl
LANE_FAST_LIB := $(dir $(LANE_LIB))rlc_lane_fast.lib
LATE := $(FLOW)/corners.tcl $(FLOW)/finish.mk $(FLOW)/config.mk $(FLOW)/scan.tcl $(TOP_SDC) $(LANE_LIB) $(LANE_FAST_LIB) $(PNR_SETTINGS)
define late_stage
$(TOP_BUILD)/$(1).md5: $(FLOW)/$(1).tcl $(LATE) $(2) FORCE ; $$(stamp)
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).md5
	@mkdir -p $(TOP_BUILD)/logs
	$(PNR) -exit $(FLOW)/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || (tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1)
	$$(call unmatched,$(TOP_BUILD)/logs/$(1).log)
	@grep -h "^htree:\|^scan_en:\|^slow corner\|^fast corner\|^worst slack\|^tns\|^Design area\|^cells\|^hold_share\|overflow\|violations" $(TOP_BUILD)/logs/$(1).log || true
endef

# Fails when hold buffers reach HOLD_BUFFER_PCT of the cell area.
define hold_share
	@awk -v limit=$(HOLD_BUFFER_PCT) '$$1 == "hold_share_pct" { found = 1; if ($$2 >= limit) { \
	  print "hold buffers take " $$2 "% of cell area, limit " limit "%"; exit 1 } } \
	  END { if (!found) { print "no hold buffer figure in $(1)"; exit 1 } }' $(1)
endef

# CLOCK TREES
$(eval $(call late_stage,7_cts,$(TOP_BUILD)/6_detail_place.odb $(FLOW)/htree.tcl))
top-cts: $(TOP_BUILD)/7_cts.odb
	$(call hold_share,$(TOP_BUILD)/reports/7_cts/cells.rpt)

# GLOBAL ROUTE
$(eval $(call late_stage,8_grt,$(TOP_BUILD)/7_cts.odb | top-cts))
top-grt: $(TOP_BUILD)/8_grt.odb
	$(call hold_share,$(TOP_BUILD)/reports/8_grt/cells.rpt)

# CONGESTION PICTURE
# The wire demand map over the globally routed layout, to read beside the overflow report.
$(TOP_BUILD)/congestion.png: $(TOP_BUILD)/8_grt.odb $(FLOW)/picture.tcl $(FLOW)/shrink_image.py
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(LANE_LEF) DEF=$(TOP_BUILD)/8_grt.def IMAGE=$(TOP_BUILD)/congestion_full.png \
	  CONGESTION_MAP=1 openroad -exit -no_init $(FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture_congestion.log 2>&1
	python3 $(FLOW)/shrink_image.py $(TOP_BUILD)/congestion_full.png $@ 600
top-congestion: $(TOP_BUILD)/congestion.png

# DETAILED ROUTE AND FILL
$(eval $(call late_stage,9_route,$(TOP_BUILD)/8_grt.odb | top-grt))

# ECO
# Port buffers on the routed layout, with the touched nets routed again. This stage gives the final
# layout. The functional ECO stage of release 1.1 ($(FLOW)/11_fix.tcl) is no longer built.
$(eval $(call late_stage,10_eco,$(TOP_BUILD)/9_route.odb))
# The stage writes the final DEF after its database, so the checks of the routed stages keep a file of
# their own, which top-route needs.
$(TOP_BUILD)/final/rlc_array.def: $(TOP_BUILD)/10_eco.odb
	@test -f $@
$(TOP_BUILD)/final/layout_checks.txt: $(TOP_BUILD)/10_eco.odb
	@grep -h "violations\|^\[INFO DRT-" $(TOP_BUILD)/logs/9_route.log | tail -3
	@if [ -s $(TOP_BUILD)/reports/9_route/route_drc.rpt ]; then echo "route: the router left violations"; exit 1; fi
	@grep -h "^eco:\|violations" $(TOP_BUILD)/logs/10_eco.log | tail -3
	@if [ -s $(TOP_BUILD)/reports/10_eco/route_drc.rpt ]; then echo "eco: the router left violations"; exit 1; fi
	$(call hold_share,$(TOP_BUILD)/reports/10_eco/cells.rpt)
	@echo "routed stages 9_route and 10_eco: no router violation, hold buffers within limit" > $@

# ROUTED TIMING
# Extracted slack at both corners, a session for each mode.
$(TOP_BUILD)/reports/final_%/max_slow.rpt: $(TOP_BUILD)/final/rlc_array.def $(FLOW)/final_report.tcl constraints/rlc_array.%.sdc \
  $(LANE_FINAL_VIEWS)/rlc_lane_slow.lib $(LANE_FINAL_VIEWS)/rlc_lane_fast.lib
	MODE=$* LANE_LIB=$(LANE_FINAL_VIEWS)/rlc_lane_slow.lib $(PNR) -exit $(FLOW)/final_report.tcl > $(TOP_BUILD)/logs/final_$*.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/final_$*.log; exit 1)
	$(call unmatched,$(TOP_BUILD)/logs/final_$*.log)
	@grep "^final" $(TOP_BUILD)/logs/final_$*.log

# GDS
# KLayout merges the kit's cell layouts, the routed lane's layout and the SRAM stubs into the routed DEF,
# as for the lane. The technology file names the LEFs relative to the DEF's folder.
TOP_FINAL := $(TOP_BUILD)/final
KIT := $(FLOW_HOME)/platforms/asap7
$(TOP_FINAL)/rlc_array.gds: $(TOP_FINAL)/rlc_array.def $(LANE_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(TOP_FINAL)/klayout.lyt --lef-files $(KIT_LEF)/asap7_tech_1x_201209.lef $(CHECK_LEFS) \
	  --reference-dir $(TOP_FINAL) > $(TOP_FINAL)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rlc_array -rd in_def=$(TOP_FINAL)/rlc_array.def \
	  -rd in_files="$(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_FINAL)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_FINAL)/gds.log 2>&1 || { tail -20 $(TOP_FINAL)/gds.log; exit 1; }
	@if grep -iE 'warn.*via|error' $(TOP_FINAL)/gds.log; then echo "gds: the merge lost shapes"; rm -f $@; exit 1; fi
	@ls -l $@

# The sign-off's synthesized netlist comes with the routed top, since no stage reads it any more.
top-route: $(TOP_FINAL)/rlc_array.gds $(TOP_BUILD)/synth/rlc_array.v $(TOP_BUILD)/final/layout_checks.txt $(TOP_BUILD)/reports/final_func/max_slow.rpt $(TOP_BUILD)/reports/final_shift/max_slow.rpt

# POWER FEED POINTS
# The [power] sources of the sign-off configuration follow the routed top's M9 straps.
top-power-sources: $(TOP_FINAL)/rlc_array.def $(FLOW)/power_sources.py
	python3 $(FLOW)/power_sources.py --def $(TOP_FINAL)/rlc_array.def --toml signoff/rlc_array.toml

# ROUTED PICTURE
doc/img/rlc_array_routed.png: $(TOP_FINAL)/rlc_array.def $(FLOW)/picture.tcl $(FLOW)/shrink_image.py
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(LANE_LEF) DEF=$(TOP_FINAL)/rlc_array.def IMAGE=$(TOP_BUILD)/routed_full.png \
	  openroad -exit -no_init $(FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1
	python3 $(FLOW)/shrink_image.py $(TOP_BUILD)/routed_full.png $@ 640
	@if [ $$(stat -c %s $@) -ge 300000 ]; then echo "picture: $@ is 300 KB or more"; rm -f $@; exit 1; fi
top-picture-routed: doc/img/rlc_array_routed.png

# HAND-OFF
# GDS, abstract, timing views per corner (a session each), netlists, parasitics and both SDCs, from the
# routed top only.
TOP_HANDOFF := build/handoff/rlc_array
$(TOP_HANDOFF)/rlc_array_typical.lib: $(TOP_FINAL)/rlc_array.gds $(FLOW)/handoff.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	for corner in SS FF TT; do \
	  TOP_CORNER=$$corner TOP_HANDOFF=$(TOP_HANDOFF) $(PNR) -exit $(FLOW)/handoff.tcl > $(TOP_HANDOFF)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_HANDOFF)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(TOP_FINAL)/rlc_array.gds constraints/rlc_array.func.sdc constraints/rlc_array.shift.sdc $(TOP_HANDOFF)/
	@ls $(TOP_HANDOFF)

top-handoff: $(TOP_HANDOFF)/rlc_array_typical.lib
