export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
POPPY ?= poppy
SEED ?= 1
TARGETS_BUILD ?= build/targets
MEASURE := $(PYTHON) flow/targets.py

# INPUTS
KIT := $(FLOW_HOME)/platforms/asap7
SUPPLY_LIB := $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_LEFS := $(CELL_LEFS) $(KIT)/lef/fakeram7_128x64.lef $(KIT)/lef/fakeram7_64x28.lef
TOP_LEFS := $(CELL_LEFS) $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_2048x39,$(KIT)/lef/$(macro).lef) \
  build/lane_flow/views/rlc_lane.lef

LANE_DEF ?= build/lane_flow/final/rlc_lane.def
LANE_SIGNOFF ?= build/signoff/rlc_lane
TOP_DEF ?= build/top_flow/final/rlc_array.def
TOP_PLACED_DEF ?= build/top_flow/6_detail_place.def
TOP_SIGNOFF ?= build/signoff/rlc_array

.PHONY: targets targets-bad reset-x reset-x-broken reset-x-lane-netlist

# MEASUREMENTS
# A level counts as built once its final DEF exists, and then every input of
# its measurements must be there. The IR figures are read only from a
# sign-off run on the same DEF, so the run's copy of the layout is compared first.
define level_targets
$(MEASURE) utilization --level "$(1)" --def $(2) $(addprefix --lef ,$(3)) --config $(4) || status=1; \
$(MEASURE) slvt --level "$(1)" --def $(2) $(addprefix --lef ,$(3)) || status=1;
endef

# Sign-off writes the layout's blockages in another order, so the lines are compared sorted.
define same_layout
if [ "$$(sort $(2) | md5sum)" = "$$(sort $(3)/layout/final.def 2>/dev/null | md5sum)" ]; then ir="$$ir --$(1) $(3)/ir"; \
  else echo "$(1) IR drop: not measured, $(3) does not hold a sign-off of $(2): FAIL"; status=1; fi;
endef

targets:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; ir=""; built=0; \
	$(if $(wildcard $(LANE_DEF)),built=1; \
	  $(call level_targets,lane,$(LANE_DEF),$(LANE_LEFS),flow/rlc_lane/config.mk) \
	  $(MEASURE) hold --level lane --def $(LANE_DEF) $(addprefix --lef ,$(LANE_LEFS)) || status=1; \
	  $(call same_layout,lane,$(LANE_DEF),$(LANE_SIGNOFF)), \
	  echo "lane: not built, no $(LANE_DEF)";) \
	$(if $(wildcard $(TOP_DEF)),built=1; \
	  $(call level_targets,top,$(TOP_DEF),$(TOP_LEFS),flow/rlc_array/config.mk) \
	  $(MEASURE) channels --level top --def $(TOP_DEF) $(addprefix --lef ,$(TOP_LEFS)) || status=1; \
	  $(MEASURE) hold --level top --def $(TOP_DEF) $(addprefix --lef ,$(TOP_LEFS)) || status=1; \
	  $(call same_layout,top,$(TOP_DEF),$(TOP_SIGNOFF)), \
	  echo "top: not built, no $(TOP_DEF)"; \
	  $(if $(wildcard $(TOP_PLACED_DEF)), \
	    $(call level_targets,top placed,$(TOP_PLACED_DEF),$(TOP_LEFS),flow/rlc_array/config.mk) \
	    $(MEASURE) channels --level "top placed" --def $(TOP_PLACED_DEF) $(addprefix --lef ,$(TOP_LEFS)) || status=1; \
	    echo "top placed: hold buffers and IR drop are measured on the final layout only";)) \
	if [ -n "$$ir" ]; then $(MEASURE) ir $$ir --lib $(SUPPLY_LIB) || status=1; fi; \
	if [ $$built -eq 0 ]; then echo "targets: no level is built"; status=1; fi; \
	exit $$status

# BAD INPUTS
# Each measurement must fail on its case with the figure that the case spoils.
CASES := $(TARGETS_BUILD)/cases
define must_fail
@if $(MEASURE) $(2) > $(CASES)/$(1).log 2>&1; then cat $(CASES)/$(1).log; echo "targets: $(1) passed a bad input"; exit 1; fi
@grep -q -E '$(strip $(3))' $(CASES)/$(1).log || { cat $(CASES)/$(1).log; echo "targets: $(1) failed without '$(strip $(3))'"; exit 1; }
@echo "targets: $(1) failed, as it must: $$(grep -m 1 -E '$(strip $(3))' $(CASES)/$(1).log)"
endef

targets-bad:
	@$(PYTHON) tests/cases/targets_cases.py $(CASES)
	$(call must_fail,utilization,utilization --level lane --def $(CASES)/utilization_bad.def --lef $(CASES)/cells.lef \
	  --config flow/rlc_lane/config.mk,^lane utilization: 77.8% .*: FAIL$$)
	$(call must_fail,channels_spine,channels --level top --def $(CASES)/channels_bad.def --lef $(CASES)/cells.lef,\
	  ^top channel u_lane0 to spine: 15.00 um .*: FAIL$$)
	$(call must_fail,channels_stacked,channels --level top --def $(CASES)/channels_bad.def --lef $(CASES)/cells.lef,\
	  ^top channel u_lane1 to u_lane0: 14.00 um .*: FAIL$$)
	$(call must_fail,slvt,slvt --level lane --def $(CASES)/slvt_bad.def --lef $(CASES)/cells.lef,\
	  ^lane SLVT share: 40.00% .*: FAIL$$)
	$(call must_fail,hold,hold --level lane --def $(CASES)/hold_bad.def --lef $(CASES)/cells.lef,\
	  ^lane hold buffers: 20.00% .*: FAIL$$)
	$(call must_fail,ir_lane,ir --lane $(CASES)/ir_lane_bad --top $(CASES)/ir_lane_good --lib $(CASES)/supply.lib,\
	  ^lane IR drop on VDD: 0.571% .*: FAIL$$)
	$(call must_fail,ir_top,ir --lane $(CASES)/ir_lane_good --top $(CASES)/ir_top_bad --lib $(CASES)/supply.lib,\
	  ^top IR drop on VDD: 3.071% .*: FAIL$$)
	$(call must_fail,ir_levels,ir --lane $(CASES)/ir_lane_good --top $(CASES)/ir_top_bad --lib $(CASES)/supply.lib,\
	  ^levels IR drop on VDD: 3.143% .*: FAIL$$)
	$(call must_fail,ir_unreadable,ir --lane $(CASES)/ir_broken --lib $(CASES)/supply.lib,\
	  ^lane IR drop: not measured.*line 3 cannot be read: FAIL$$)
	$(call must_fail,missing_def,slvt --level lane --def $(CASES)/missing.def --lef $(CASES)/cells.lef,\
	  ^lane slvt: not measured.*missing.def is missing: FAIL$$)
	@echo "targets: every measurement failed on its bad input"

# RESET IN FOUR STATES
RESET_BUILD := $(TARGETS_BUILD)/reset_x
BENCH_FILES := tb/rlc_array_tb.f
reset-x:
	@mkdir -p $(RESET_BUILD)
	$(POPPY) sim -f tb/reset_x_tb.f --top reset_x_tb --seed $(SEED) --threads 1 > $(RESET_BUILD)/rtl.log 2>&1; \
	  status=$$?; tail -n 3 $(RESET_BUILD)/rtl.log; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $(RESET_BUILD)/rtl.log

# The same check must fail when one unit lacks a reset: the lane's output
# slot count (and so pdu_valid) in one copy, the ring nodes' output word in
# another. The copies stay in the build folder.
BROKEN := $(RESET_BUILD)/broken
define broken_run
@mkdir -p $(BROKEN)/$(1)
@sed "s/$(3) <= '0;/$(3) <= $(3);/" $(2) > $(BROKEN)/$(1)/$(notdir $(2))
@cmp -s $(2) $(BROKEN)/$(1)/$(notdir $(2)) && { echo "reset check: $(2) was not changed"; exit 1; } || true
@{ grep -v '^tb/' $(BENCH_FILES) | sed "s#^$(2)#$(BROKEN)/$(1)/$(notdir $(2))#"; echo tb/reset_x_tb.sv; } > $(BROKEN)/$(1)/files.f
@if $(POPPY) sim -f $(BROKEN)/$(1)/files.f --top reset_x_tb --seed $(SEED) --threads 1 > $(BROKEN)/$(1)/sim.log 2>&1; then \
  echo "reset check: passed with $(2) unreset"; exit 1; fi
@grep -q -E '$(4)' $(BROKEN)/$(1)/sim.log || { tail $(BROKEN)/$(1)/sim.log; echo "reset check: no '$(4)' miss"; exit 1; }
@echo "reset check: failed with $(2) unreset, as it must: $$(grep -m 1 -E '$(4)' $(BROKEN)/$(1)/sim.log)"
endef

reset-x-broken:
	$(call broken_run,out_port,rtl/lane/out_port.sv,count,^RESET X MISS clk edge 4: pdu0 valid x)
	$(call broken_run,ring_stop,rtl/lib/ring_stop.sv,ring_out,^RESET X MISS ring_clk edge 4: ring_out xxxx)

# ROUTED LANE INSIDE THE RTL TOP
# The kit's cell models come only as RVT, so copies renamed for the LVT and
# SLVT cells are made in the build folder. The lane's netlist drives scan_out
# from the last flop of each chain, which has no reset, and the interface
# defines no scan_out value in func mode, so scan_out is left out here.
LANE_ODB ?= build/lane_flow/final/rlc_lane.odb
NETLIST_BUILD := $(RESET_BUILD)/netlist
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MODEL_FILES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty

reset-x-lane-netlist: $(LANE_ODB)
	@mkdir -p $(NETLIST_BUILD)/cells
	@echo "read_db $(abspath $(LANE_ODB))" > $(NETLIST_BUILD)/write_netlist.tcl
	@echo "write_verilog $(abspath $(NETLIST_BUILD))/rlc_lane.v" >> $(NETLIST_BUILD)/write_netlist.tcl
	laypnr -threads 1 -exit $(NETLIST_BUILD)/write_netlist.tcl > $(NETLIST_BUILD)/write_netlist.log 2>&1 || \
	  { tail $(NETLIST_BUILD)/write_netlist.log; exit 1; }
	@for file in $(MODEL_FILES); do for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS)/$$file.v > $(NETLIST_BUILD)/cells/$${file}_$$vt.v || exit 1; \
	done; done
	@{ grep -vE '^(rtl/rlc_lane.sv|rtl/lane/|tb/)' $(BENCH_FILES); ls $(NETLIST_BUILD)/cells/*.v; \
	  echo $(NETLIST_BUILD)/rlc_lane.v; echo tb/reset_x_tb.sv; } > $(NETLIST_BUILD)/files.f
	$(POPPY) sim -f $(NETLIST_BUILD)/files.f --top reset_x_tb --seed $(SEED) --threads 1 -nospecify +no_scan_check \
	  > $(NETLIST_BUILD)/sim.log 2>&1; status=$$?; tail -n 3 $(NETLIST_BUILD)/sim.log; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $(NETLIST_BUILD)/sim.log
