# TOP EQUIVALENCE
# make -f tools/top_equivalence.mk top-rtl-equivalence
# eqcheck refuses paths through a link and inputs in its working folder, so
# each job runs in the real folder of its run with the inputs one folder
# below. The lanes and SRAMs are compared at their pins.
.PHONY: top-rtl-equivalence top-rtl-equivalence-bad top-rtl-equivalence-fault top-routed-equivalence \
  top-routed-equivalence-bad
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/top_flow
TOP_EQ ?= build/top_eq
TOP_NETLIST ?= $(TOP_BUILD)/synth/rlc_array.v
LANE_LIB ?= build/lane_flow/views/rlc_lane_slow.lib
EQ_THREADS ?= 4
EQ_BUDGET ?= 600

KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_BOXES := rlc_lane fakeram_256x128 fakeram_256x64 fakeram7_2048x39
# Synthesis reads the RVT buffers and inverters for the port driver, and maps with them too.
TOP_EQ_LIBS := $(foreach vt,LVT SLVT,$(KIT_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(KIT_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(foreach box,$(filter fakeram%,$(TOP_BOXES)),$(KIT_NLDM)/$(box).lib) $(LANE_LIB)
TOP_EQ_BAD := $(TOP_EQ)/bad

empty :=
space := $(empty) $(empty)
comma := ,

# REFERENCE
$(TOP_EQ)/ref/ref.v: $(TOP_NETLIST) $(TOP_BUILD)/synth/files.f
	@mkdir -p $(@D)
	gatesyn ref --top rlc_array $(foreach lib,$(TOP_EQ_LIBS),--lib $(lib)) \
	  $(foreach box,$(TOP_BOXES),--blackbox $(box)) \
	  --findings $(@D)/ref.findings -o $@ $$(cat $(TOP_BUILD)/synth/files.f) > $(@D)/ref.log 2>&1 || { tail $(@D)/ref.log; exit 1; }

# The routed top's reference has no scan outputs.
$(TOP_EQ)/ref_routed/ref.v: $(TOP_NETLIST) $(TOP_BUILD)/synth/files.f
	@mkdir -p $(@D)
	gatesyn ref --top rlc_array $(foreach lib,$(TOP_EQ_LIBS),--lib $(lib)) \
	  $(foreach box,$(TOP_BOXES),--blackbox $(box)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $$(cat $(TOP_BUILD)/synth/files.f) > $(@D)/ref.log 2>&1 || { tail $(@D)/ref.log; exit 1; }

# JOB FILE
# $(1) is the run folder, $(2) the netlist. A third argument, routed, takes a routed netlist: its fill and
# tap cells and scan outputs are dropped, and scan_en is held low.
define top_eq_prepare
	rm -rf $(1)/in && mkdir -p $(1)/in
	cp $(TOP_EQ)/$(if $(3),ref_routed,ref)/ref.v $(TOP_EQ)/$(if $(3),ref_routed,ref)/ref.v.boxes $(1)/in/
	cp -r $(TOP_BUILD)/synth/hints $(1)/in/hints
	$(if $(3),sed -E '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' $(2) > $(1)/in/routed.v && \
	  $(PYTHON) flow/drop_ports.py $(1)/in/routed.v $(1)/in/net.v --top rlc_array --port scan_out && rm $(1)/in/routed.v,cp $(2) $(1)/in/net.v)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rlc_array'"; \
	  echo "verilog_design2_top: 'rlc_array'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(TOP_EQ_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  $(if $(3),echo "constants: {scan_en: 0}";) \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "log_file: 'detail.log'"; \
	  echo "report_json: 'result.json.new'"; } > $(1)/job.yaml
endef

# The outer time-out catches a checker that overruns its own budget.
define top_eq_run
	cd $$(readlink -f $(1)) && rm -f status && { /usr/bin/time -f '%e s wall, %M kB' -o time.txt \
	  timeout $$(( $(EQ_BUDGET) + 120 )) eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }; \
	  cat time.txt; grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' eqcheck.log || tail -5 eqcheck.log
endef

# PROOF
$(TOP_EQ)/result.json: $(TOP_EQ)/ref/ref.v $(TOP_NETLIST)
	$(call top_eq_prepare,$(TOP_EQ),$(TOP_NETLIST))
	$(call top_eq_run,$(TOP_EQ))
	@status=$$(cat $(TOP_EQ)/status); if [ "$$status" != 0 ]; then echo "eqcheck: exit $$status"; exit 1; fi
	mv $(TOP_EQ)/result.json.new $@

top-rtl-equivalence: $(TOP_EQ)/result.json

# BAD INPUTS
# Each fault changes the first cell of a given type found by a breadth-first
# walk back from a register's D pin, so it lands in the arithmetic that the
# sign-off's RTL check left to random cycles. Only exit 1 (not equivalent)
# counts, so an undecided or broken run fails here too.
PYTHON ?= python3
TOP_EQ_FAULTS := length:u_ingress.sdu_length[1]:OR2x2:AND2x2 pool:u_resv_arbiter.fit_two_q:XOR2x2:XNOR2x2

define top_eq_mutate
import re, sys
source, target, register, old, new = sys.argv[1:]
text = open(source).read()
cells, driver = {}, {}
for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
    name = match.group(2).lstrip('\\')
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3))}
    cells[name] = (match, pins)
    for pin in ('Y', 'QN', 'CON', 'SN'):
        if pin in pins:
            driver[pins[pin]] = name
start = [name for name in cells if name.startswith(register + '$$')]
if len(start) != 1:
    sys.exit('no register ' + register)
queue, seen = [cells[start[0]][1]['D']], set()
while queue:
    cell = driver.get(queue.pop(0))
    if cell is None or cell in seen or 'DFF' in cells[cell][0].group(1):
        continue
    seen.add(cell)
    match, pins = cells[cell]
    if match.group(1).startswith(old + '_'):
        kind = match.group(1).replace(old + '_', new + '_', 1)
        open(target, 'w').write(text[:match.start(1)] + kind + text[match.end(1):])
        print(register + ': ' + cell + ' ' + match.group(1) + ' becomes ' + kind)
        sys.exit(0)
    queue += [net for pin, net in pins.items() if pin not in ('Y', 'QN', 'CON', 'SN')]
sys.exit('no ' + old + ' cell before ' + register)
endef
export top_eq_mutate

top-rtl-equivalence-bad: $(TOP_EQ)/ref/ref.v $(TOP_NETLIST)
	@for fault in $(TOP_EQ_FAULTS); do \
	  set -- $$(echo "$$fault" | tr : ' '); run=$(TOP_EQ_BAD)/$$1; \
	  mkdir -p $$run && $(PYTHON) -c "$$top_eq_mutate" $(TOP_NETLIST) $$run/rlc_array.v $$2 $$3 $$4 || exit 1; \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) top-rtl-equivalence-fault FAULT_RUN=$$run || exit 1; \
	done

# One bad netlist, in the folder FAULT_RUN.
top-rtl-equivalence-fault:
	$(call top_eq_prepare,$(FAULT_RUN),$(FAULT_RUN)/rlc_array.v)
	$(call top_eq_run,$(FAULT_RUN))
	@status=$$(cat $(FAULT_RUN)/status); if [ "$$status" = 1 ]; then echo "eqcheck: failed on $(FAULT_RUN), as it must"; \
	  else echo "eqcheck: exit $$status on $(FAULT_RUN), where 1 was due"; exit 1; fi

# ROUTED TOP
# The routed top against the checked-out RTL, so every change made on the layout is proved as far as the
# checker decides. The bad input is the routed netlist with one gate changed in the cone of a register,
# the first of the bad inputs above, which must fail the same job.
TOP_ROUTED ?= $(TOP_BUILD)/final/rlc_array.v
TOP_ROUTED_BAD ?= $(TOP_EQ_BAD)/routed_fault/rlc_array.v
TOP_ROUTED_FAULT ?= $(word 1,$(TOP_EQ_FAULTS))
TOP_EQ_ROUTED := $(TOP_EQ)/routed

$(TOP_EQ_BAD)/routed_fault/rlc_array.v: $(TOP_ROUTED)
	@mkdir -p $(@D)
	set -- $$(echo "$(TOP_ROUTED_FAULT)" | tr : ' '); $(PYTHON) -c "$$top_eq_mutate" $(TOP_ROUTED) $@.new $$2 $$3 $$4 && mv $@.new $@

$(TOP_EQ_ROUTED)/result.json: $(TOP_EQ)/ref_routed/ref.v $(TOP_ROUTED)
	$(call top_eq_prepare,$(TOP_EQ_ROUTED),$(TOP_ROUTED),routed)
	$(call top_eq_run,$(TOP_EQ_ROUTED))
	@status=$$(cat $(TOP_EQ_ROUTED)/status); if [ "$$status" != 0 ]; then echo "eqcheck: exit $$status"; exit 1; fi
	mv $(TOP_EQ_ROUTED)/result.json.new $@

top-routed-equivalence: $(TOP_EQ_ROUTED)/result.json

top-routed-equivalence-bad: $(TOP_EQ)/ref_routed/ref.v $(TOP_ROUTED_BAD)
	$(call top_eq_prepare,$(TOP_EQ_BAD)/routed,$(TOP_ROUTED_BAD),routed)
	$(call top_eq_run,$(TOP_EQ_BAD)/routed)
	@status=$$(cat $(TOP_EQ_BAD)/routed/status); if [ "$$status" = 1 ]; then echo "eqcheck: failed on the changed routed netlist, as it must"; \
	  else echo "eqcheck: exit $$status on the changed routed netlist, where 1 was due"; exit 1; fi
