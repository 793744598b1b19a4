# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its working folder, so
# each job runs in the real folder of its run with the inputs one folder
# below. Scan is held off and scan_out leaves both sides.
.PHONY: lane-equivalence lane-equivalence-bad

EQ_THREADS ?= 4
EQ_BUDGET ?= 480
EQ_LIBS := $(KIT_LIBS) $(MACRO_LIBS)
EQ_BAD := $(EQ)/bad

empty :=
space := $(empty) $(empty)
comma := ,

$(EQ)/ref/ref.v: $(SYNTH)/rlc_lane.v
	@mkdir -p $(@D)
	gatesyn ref --top rlc_lane $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  $(foreach macro,$(LANE_MACROS),--blackbox $(macro)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $$(cat $(SYNTH)/files.f) > $(@D)/ref.log 2>&1 || { tail $(@D)/ref.log; exit 1; }

# JOB FILE
# The reference reads past row 11 of the job table's two arrays when a
# pointer powers up at 12 to 15, and gives x there. golden_x: dont_care lets
# the netlist take any value at those x. Under free no netlist can match
# them, and the search for a register relation never ends.
# $(1) is the run folder, $(2) the netlist.
define eq_prepare
	rm -rf $(1)/in && mkdir -p $(1)/in
	cp $(EQ)/ref/ref.v $(EQ)/ref/ref.v.boxes $(1)/in/
	cp -r $(SYNTH)/hints $(1)/in/hints
	$(PYTHON) flow/drop_ports.py $(2) $(1)/in/net.v --top rlc_lane --port scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rlc_lane'"; \
	  echo "verilog_design2_top: 'rlc_lane'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "log_file: 'detail.log'"; \
	  echo "report_json: 'result.json.new'"; } > $(1)/job.yaml
endef

# The outer time-out catches a checker that overruns its own budget.
define eq_run
	cd $$(readlink -f $(1)) && rm -f status && { timeout $$(( $(EQ_BUDGET) + 120 )) eqcheck --config job.yaml \
	  > eqcheck.log 2>&1; echo $$? > status; }; grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' eqcheck.log || tail -5 eqcheck.log
endef

# PROOF
# The final lane, after the functional ECO, against the checked-out RTL.
$(EQ)/result.json: $(EQ)/ref/ref.v $(FINAL)/rlc_lane.odb
	$(call eq_prepare,$(EQ),$(FINAL)/rlc_lane.v)
	$(call eq_run,$(EQ))
	@status=$$(cat $(EQ)/status); if [ "$$status" != 0 ]; then echo "eqcheck: exit $$status"; exit 1; fi
	mv $(EQ)/result.json.new $@

lane-equivalence: $(EQ)/result.json

# BAD INPUT
# The first AND2 cell of the final netlist becomes an OR2. Only exit 1
# (not equivalent) counts, so an undecided or broken run fails here too.
lane-equivalence-bad: $(EQ)/ref/ref.v $(FINAL)/rlc_lane.odb
	@mkdir -p $(EQ_BAD)
	sed '0,/AND2x2_ASAP7_75t_L/s//OR2x2_ASAP7_75t_L/' $(FINAL)/rlc_lane.v > $(EQ_BAD)/rlc_lane.v
	@if cmp -s $(FINAL)/rlc_lane.v $(EQ_BAD)/rlc_lane.v; then echo "eqcheck: no AND2 cell to change"; exit 1; fi
	$(call eq_prepare,$(EQ_BAD),$(EQ_BAD)/rlc_lane.v)
	$(call eq_run,$(EQ_BAD))
	@status=$$(cat $(EQ_BAD)/status); if [ "$$status" = 1 ]; then echo "eqcheck: failed on the bad netlist, as it must"; \
	  else echo "eqcheck: exit $$status on the bad netlist, where 1 was due"; exit 1; fi
