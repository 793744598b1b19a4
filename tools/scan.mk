# SCAN SHIFT: chain tables and shift simulation of both levels' netlists
# make -f tools/scan.mk scan-lane | scan-top | scan-bad

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
POPPY ?= poppy
PNR ?= laypnr
SCAN_BUILD ?= build/scan
SCAN_THREADS ?= 2

CHAINS := $(PYTHON) flow/scan_chains.py
SHIFTER := tb/scan_shift/scan_shifter.sv
MEMORIES := $(sort $(wildcard rtl/mem/models/*.sv))
SIM = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads 1 --build-threads $(SCAN_THREADS) --seed 1

# LEVELS
# The top's routed netlist once it exists, else a netlist written from the placed database, whose
# chains are already stitched.
SCAN_LANE_NETLIST ?= build/signoff/rlc_lane/layout/final.v
SCAN_LANE_DEF ?= build/lane_flow/final/rlc_lane.def
SCAN_TOP_FINAL := $(firstword $(wildcard build/top_flow/final/rlc_array.v))
ifneq ($(SCAN_TOP_FINAL),)
SCAN_TOP_NETLIST := $(SCAN_TOP_FINAL)
SCAN_TOP_DEF := build/top_flow/final/rlc_array.def
else
SCAN_TOP_NETLIST := $(SCAN_BUILD)/top/rlc_array_placed.v
SCAN_TOP_DEF := build/top_flow/6_detail_place.def
endif

.DELETE_ON_ERROR:
.PHONY: scan-lane scan-top scan-bad

# CELL MODELS
# The kit's models are RVT only and are copied once for each threshold that the netlists use.
# The copies also give every flop and latch output 20 ps. With zero-delay outputs, Verilator let
# the data race through the clock tree's buffers, and a walking one crossed a lane chain of 3,086
# flops in 1,544 shifts. poppy passed without the delay, and passes with it.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MODEL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
THRESHOLDS := R L SL
CELLS := $(SCAN_BUILD)/cells
$(CELLS)/models.f: $(foreach group,$(MODEL_GROUPS),$(KIT_MODELS)/asap7sc7p5t_$(group).v) $(KIT_MODELS)/empty.v
	@mkdir -p $(@D)
	for vt in $(THRESHOLDS); do \
	  for group in $(MODEL_GROUPS); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.02) (\2, /' \
	      $(KIT_MODELS)/asap7sc7p5t_$$group.v > $(@D)/$${group}_$$vt.v; \
	  done; \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS)/empty.v > $(@D)/empty_$$vt.v; \
	done
	@test "$$(grep -c 'buf #(0.02) (QN\?,' $(@D)/SEQ_RVT_TT_220101_L.v)" -ge 20 || { echo "cell models: no flop output delayed"; exit 1; }
	ls $(@D)/*.v > $@

# CHAIN TABLES
# Each table is traced from the netlist and again from the DEF, and the two must agree.
$(SCAN_BUILD)/lane/scan_chains.svh: $(SCAN_LANE_NETLIST) $(SCAN_LANE_DEF) flow/scan_chains.py
	@mkdir -p $(@D)
	$(CHAINS) $(SCAN_LANE_NETLIST) --json $(@D)/chains.json --include $@ > $(@D)/table.txt || { cat $(@D)/table.txt; exit 1; }
	$(CHAINS) $(SCAN_LANE_DEF) > $(@D)/table_def.txt || { cat $(@D)/table_def.txt; exit 1; }
	@diff $(@D)/table.txt $(@D)/table_def.txt || { echo "scan chains: netlist and DEF disagree"; exit 1; }
	@cat $(@D)/table.txt

$(SCAN_BUILD)/top/rlc_array_placed.v: build/top_flow/6_detail_place.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(PNR) -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(SCAN_BUILD)/top/scan_chains.svh: $(SCAN_TOP_NETLIST) $(SCAN_TOP_DEF) $(SCAN_LANE_NETLIST) flow/scan_chains.py
	@mkdir -p $(@D)
	$(CHAINS) $(SCAN_TOP_NETLIST) --block rlc_lane=$(SCAN_LANE_NETLIST) --json $(@D)/chains.json --include $@ \
	  > $(@D)/table.txt || { cat $(@D)/table.txt; exit 1; }
	$(CHAINS) $(SCAN_TOP_DEF) --block rlc_lane=$(SCAN_LANE_NETLIST) > $(@D)/table_def.txt || { cat $(@D)/table_def.txt; exit 1; }
	@diff $(@D)/table.txt $(@D)/table_def.txt || { echo "scan chains: netlist and DEF disagree"; exit 1; }
	@cat $(@D)/table.txt

# SHIFT RUNS
# $(1) is the run folder, $(2) the bench top, $(3) the netlists.
define shift
	printf '%s\n' -I$(1) $(SHIFTER) $(3) $(MEMORIES) > $(1)/files.f
	cat $(CELLS)/models.f >> $(1)/files.f
	$(call SIM,$(1)/files.f,$(2)) > $(1)/shift.log 2>&1; status=$$?; \
	  grep -v ': warning:' $(1)/shift.log | tail -n 40; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(1)/shift.log
endef

# Synchronizer stages stay out of the lane's chains. The lane has two
# synchronizers, the handshake's request and acknowledge.
SYNC_CHECK := $(PYTHON) flow/rlc_lane/check_scan_sync.py
LANE_SYNCHRONIZERS := 2
scan-lane: $(SCAN_BUILD)/lane/scan_chains.svh $(CELLS)/models.f
	$(SYNC_CHECK) $(SCAN_LANE_NETLIST) --synchronizers $(LANE_SYNCHRONIZERS)
	$(call shift,$(SCAN_BUILD)/lane,scan_shift_lane_tb,tb/scan_shift/lane_tb.sv $(SCAN_LANE_NETLIST))

scan-top: $(SCAN_BUILD)/top/scan_chains.svh $(CELLS)/models.f
	$(call shift,$(SCAN_BUILD)/top,scan_shift_top_tb,tb/scan_shift/top_tb.sv $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))

# BAD INPUTS
# One lane netlist has the scan input of chain 1's middle flop tied low, the other has chain 0's
# middle flop swapped with its successor. The extractor must refuse both, and the bench, which
# still expects the good lane's table, must fail on both. The extractor must also accept a lockup
# latch between the clocks and refuse a chain that crosses without one or ends on a synchronizer, and
# the lane's own check must refuse a chain that runs through one.
BAD := $(SCAN_BUILD)/bad
scan-bad: $(SCAN_BUILD)/lane/scan_chains.svh $(CELLS)/models.f
	@mkdir -p $(BAD)
	$(PYTHON) tests/cases/scan_bad_netlist.py $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/lane/chains.json $(BAD)/cut.v --chain 1 --mode cut
	$(PYTHON) tests/cases/scan_bad_netlist.py $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/lane/chains.json $(BAD)/swap.v --chain 0 --mode swap
	@if $(CHAINS) $(BAD)/cut.v > $(BAD)/cut_table.txt; then echo "scan chains: passed a cut link"; exit 1; fi
	@grep 'FAIL chain 1: broken before' $(BAD)/cut_table.txt || { echo "scan chains: missed the cut link"; exit 1; }
	@if $(CHAINS) $(BAD)/swap.v > $(BAD)/swap_table.txt; then echo "scan chains: passed a swapped link"; exit 1; fi
	@grep 'FAIL 1 scan flops are in no chain' $(BAD)/swap_table.txt || { echo "scan chains: missed the swapped link"; exit 1; }
	@$(CHAINS) tests/cases/scan_lockup.v > $(BAD)/lockup_table.txt || { cat $(BAD)/lockup_table.txt; exit 1; }
	@for case in scan_no_lockup:'without a lockup' scan_sync_end:'synchronizer first stage'; do \
	  if $(CHAINS) tests/cases/$${case%%:*}.v > $(BAD)/$${case%%:*}.txt; then echo "scan chains: passed $${case%%:*}"; exit 1; fi; \
	  grep "FAIL chain.*$${case#*:}" $(BAD)/$${case%%:*}.txt || { echo "scan chains: missed $${case%%:*}"; exit 1; }; \
	done
	@if $(SYNC_CHECK) tests/cases/scan_sync_through.v --synchronizers 1 > $(BAD)/scan_sync_through.txt; then \
	  echo "scan synchronizers: passed scan_sync_through"; exit 1; fi
	@grep 'FAIL chain 1 runs through the synchronizer first stage' $(BAD)/scan_sync_through.txt || \
	  { echo "scan synchronizers: missed scan_sync_through"; exit 1; }
	cp $(SCAN_BUILD)/lane/scan_chains.svh $(BAD)/scan_chains.svh
	@for case in cut swap; do \
	  mkdir -p $(BAD)/$$case && cp $(BAD)/scan_chains.svh $(BAD)/$$case/; \
	  printf '%s\n' -I$(BAD)/$$case $(SHIFTER) tb/scan_shift/lane_tb.sv $(BAD)/$$case.v $(MEMORIES) > $(BAD)/$$case/files.f; \
	  cat $(CELLS)/models.f >> $(BAD)/$$case/files.f; \
	  if $(call SIM,$(BAD)/$$case/files.f,scan_shift_lane_tb) > $(BAD)/$$case/shift.log 2>&1; then \
	    echo "scan shift: passed the $$case netlist"; exit 1; fi; \
	  grep -q '^FATAL: .*SCAN SHIFT FAIL' $(BAD)/$$case/shift.log || { echo "scan shift: $$case run ended without its verdict"; exit 1; }; \
	  grep -v ': warning:' $(BAD)/$$case/shift.log | grep -E '^ +[0-9]+ +[0-9]+|SCAN SHIFT FAIL'; \
	done
	@echo "scan checks: refused every bad input, as they must"
