REPO := $(abspath ../..)
OUT ?= $(REPO)/build/survivors/formal

# PROOF TABLE
# name, unit, harness, patch
out_port_lane4 := out_port out_port survivor_lane4
out_port_lane96 := out_port out_port survivor_lane96
out_port_bad := out_port out_port survivor_bad_out_port
grant_queue_lane100 := grant_queue grant_queue survivor_lane100
grant_queue_bad := grant_queue grant_queue survivor_bad_grant_queue
read_engine_lane24 := read_engine read_engine survivor_lane24
read_engine_bad := read_engine read_engine survivor_bad_read_engine
read_engine_link_lane22 := read_engine read_engine_link survivor_lane22
read_engine_link_lane24 := read_engine read_engine_link survivor_lane24
stage_buf_top17 := stage_buf stage_buf survivor_top17
stage_buf_bad := stage_buf stage_buf survivor_top17_bad
lane_regs_fresh_top14 := lane_regs FRESH survivor_top14 release
lane_regs_fresh_bad := lane_regs FRESH survivor_top14_bad release
lane_regs_stable_top14 := lane_regs STABLE survivor_top14 release
lane_regs_stable_bad := lane_regs STABLE survivor_top14_bad_held release
lane_regs_value_top14 := lane_regs VALUE survivor_top14 release
lane_regs_value_bad := lane_regs VALUE survivor_top14_bad release
lane_regs_stable_release := lane_regs STABLE none release
lane_regs_stable_rtl := lane_regs STABLE none
lane_regs_stable_rtl_bad := lane_regs STABLE lane_fix_ack_reset
lane_regs_fresh_rtl := lane_regs FRESH none
lane_regs_fresh_rtl_bad := lane_regs FRESH lane_fix_sticky_ack
lane_regs_value_rtl := lane_regs VALUE none
lane_regs_value_rtl_bad := lane_regs VALUE survivor_top14_bad_value

# Top 28: a directed run of the whole array, once on the RTL with the first patch and once with the
# second (name, RTL, patch of the reaching run, patch of the caught run).
abt_park_top28 := checkout none survivor_top28
abt_park_release := release none survivor_top28
abt_park_bad_reach := checkout survivor_top28_bad_reach survivor_top28
abt_park_bad_catch := checkout none survivor_top28_bad_catch
PARK_RUNS := abt_park_top28 abt_park_release
PARK_BAD := abt_park_bad_reach abt_park_bad_catch

PROOFS := out_port_lane4 out_port_lane96 grant_queue_lane100 read_engine_lane24 stage_buf_top17 \
  lane_regs_fresh_top14 lane_regs_fresh_rtl lane_regs_stable_rtl lane_regs_value_top14 lane_regs_value_rtl
BAD := out_port_bad grant_queue_bad read_engine_bad stage_buf_bad lane_regs_fresh_bad lane_regs_fresh_rtl_bad \
  lane_regs_stable_rtl_bad lane_regs_stable_release lane_regs_value_bad lane_regs_value_rtl_bad

# Top 14 and its bad inputs are judged on the lane node of release 1.0, where the mutant was made.
RELEASE_COMMIT := e9da252

# The held copy's stability on the release node, which fails there as well as on top 14. It is not
# in all.
NODE_OPEN := lane_regs_stable_top14

# Bounded searches with every lookup accepted at once: lane 22 is expected to fail (its reads move),
# and lane 24, whose reads do not move, to pass to the same depth.
SEARCHES := read_engine_link_lane22 read_engine_link_lane24

.PHONY: all proofs bad searches $(PROOFS) $(BAD) $(SEARCHES) $(NODE_RULES)
all: proofs bad searches
searches: $(SEARCHES)
proofs: $(PROOFS)
bad: $(BAD)

# The unit's own concurrent checks are dropped from both copies, since read_slang
# takes no concurrent assertion. They hold no logic.
define prepare
	rm -rf $(OUT)/$(1) && mkdir -p $(OUT)/$(1)/patched/rtl/lane
	grep -v '^ *assert property' $(REPO)/rtl/lane/$(word 1,$($(1))).sv > $(OUT)/$(1)/$(word 1,$($(1))).sv
	cp $(REPO)/rtl/lane/$(word 1,$($(1))).sv $(OUT)/$(1)/patched/rtl/lane/
	patch -d $(OUT)/$(1)/patched -p1 --quiet < $(REPO)/tests/faults/$(word 3,$($(1))).patch
	grep -v '^ *assert property' $(OUT)/$(1)/patched/rtl/lane/$(word 1,$($(1))).sv \
	  | sed 's/^module $(word 1,$($(1))) /module $(word 1,$($(1)))_mutant /' > $(OUT)/$(1)/$(word 1,$($(1)))_mutant.sv
	cp $(word 2,$($(1)))_miter.sv $(word 2,$($(1))).sby $(OUT)/$(1)/
	cp $(REPO)/rtl/rlc_pkg.sv $(REPO)/rtl/mem/mem_grant_queue.sv $(REPO)/rtl/mem/models/fakeram7_64x28.sv $(OUT)/$(1)/
endef

# The staging buffer keeps its lower wrapper, and only the upper one takes the patch.
STAGE_RULES := stage_buf_top17 stage_buf_bad
$(STAGE_RULES): prepare = $(call prepare_stage,$(1))

define prepare_stage
	rm -rf $(OUT)/$(1) && mkdir -p $(OUT)/$(1)/patched/rtl/mem
	grep -v '^ *assert property' $(REPO)/rtl/lane/stage_buf.sv > $(OUT)/$(1)/stage_buf.sv
	sed -e 's/^module stage_buf /module stage_buf_mutant /' -e 's/^  mem_stage u_stage_high /  mem_stage_mutant u_stage_high /' \
	  $(OUT)/$(1)/stage_buf.sv > $(OUT)/$(1)/stage_buf_mutant.sv
	grep -q '^  mem_stage_mutant u_stage_high ' $(OUT)/$(1)/stage_buf_mutant.sv
	cp $(REPO)/rtl/mem/mem_stage.sv $(OUT)/$(1)/
	cp $(REPO)/rtl/mem/mem_stage.sv $(OUT)/$(1)/patched/rtl/mem/
	patch -d $(OUT)/$(1)/patched -p1 --quiet < $(REPO)/tests/faults/$(word 3,$($(1))).patch
	sed 's/^module mem_stage /module mem_stage_mutant /' $(OUT)/$(1)/patched/rtl/mem/mem_stage.sv > $(OUT)/$(1)/mem_stage_mutant.sv
	cp stage_buf_miter.sv stage_buf.sby fakeram7_128x64_free.sv $(OUT)/$(1)/
endef

# The lane node runs on both clocks, with the claim chosen by a define (second field) and the
# patch applied to the node itself.
NODE_RULES := lane_regs_fresh_top14 lane_regs_fresh_bad lane_regs_stable_top14 lane_regs_stable_bad \
  lane_regs_value_top14 lane_regs_value_bad lane_regs_stable_release lane_regs_stable_rtl lane_regs_stable_rtl_bad \
  lane_regs_fresh_rtl lane_regs_fresh_rtl_bad lane_regs_value_rtl lane_regs_value_rtl_bad
$(NODE_RULES): prepare = $(call prepare_node,$(1))

define prepare_node
	rm -rf $(OUT)/$(1) && mkdir -p $(OUT)/$(1)/patched/rtl/lane
	$(if $(filter release,$(word 4,$($(1)))),git -C $(REPO) show $(RELEASE_COMMIT):rtl/lane/lane_regs.sv,cat $(REPO)/rtl/lane/lane_regs.sv) \
	  > $(OUT)/$(1)/patched/rtl/lane/lane_regs.sv
	$(if $(filter none,$(word 3,$($(1)))),,patch -d $(OUT)/$(1)/patched -p1 --quiet < $(REPO)/tests/faults/$(word 3,$($(1))).patch)
	grep -v '^ *assert property' $(OUT)/$(1)/patched/rtl/lane/lane_regs.sv > $(OUT)/$(1)/lane_regs.sv
	cp $(REPO)/rtl/lib/sync_2ff.sv $(REPO)/rtl/lib/ring_stop.sv $(OUT)/$(1)/
	cp lane_regs_age.sv lane_regs_clocks.v lane_regs_age.sby $(OUT)/$(1)/
	sed -i -e 's/^read_slang /read_slang -D $(word 2,$($(1))) /' \
	  -e 's/^read_verilog -formal /read_verilog -formal $(NODE_CLOCKS) /' $(OUT)/$(1)/lane_regs_age.sby
endef

# NODE_CLOCKS=-DRING_FIXED holds the ring period at exactly 5 clk cycles.
NODE_CLOCKS ?=

# The job file is named after the harness, and the lane node has one job file for all its claims.
JOB = $(word 2,$($@)).sby
$(NODE_RULES): JOB = lane_regs_age.sby

# A bad input is searched from reset to a greater depth, so that its difference is reached, and
# without the strengthening, so that only a port can fail.
BAD_DEPTH ?= 12
out_port_bad: BAD_DEPTH = 4
stage_buf_bad: BAD_DEPTH = 8
# Sixteen ring cycles take up to 192 steps after the first reset.
lane_regs_fresh_bad lane_regs_fresh_rtl_bad lane_regs_stable_bad lane_regs_value_bad lane_regs_value_rtl_bad: BAD_DEPTH = 240

# Only a proof that ends in PASS passes; a failure, an error, a time-out or an unknown ends the rule in error.
$(filter-out lane_regs_value_top14 lane_regs_value_rtl,$(PROOFS)) read_engine_link_lane24 lane_regs_stable_top14:
	$(call prepare,$@)
	cd $(OUT)/$@ && timeout 1800 sby -f $(JOB) > sby.log 2>&1; tail -n 1 $(OUT)/$@/sby.log
	@grep -q 'DONE (PASS, rc=0)' $(OUT)/$@/sby.log || { echo "$@: not proved"; exit 1; }

# The lane 22 search must find the moved read.
read_engine_link_lane22:
	$(call prepare,$@)
	cd $(OUT)/$@ && timeout 1800 sby -f $(word 2,$($@)).sby > sby.log 2>&1; tail -n 1 $(OUT)/$@/sby.log
	@grep -q 'DONE (FAIL, rc=2)' $(OUT)/$@/sby.log && grep -q 'Assert failed' $(OUT)/$@/sby.log \
	  || { echo "$@: the search found no moved read"; exit 1; }

# A stability fault needs a core reset in mid-handshake and a long quiet time after it, out of a
# bounded search's reach, so PDR runs on the full claim and must return a failing trace.
lane_regs_stable_rtl_bad lane_regs_stable_release:
	$(call prepare,$@)
	cd $(OUT)/$@ && timeout 1800 sby -f $(JOB) > sby.log 2>&1; tail -n 1 $(OUT)/$@/sby.log
	@grep -q 'DONE (FAIL, rc=2)' $(OUT)/$@/sby.log && grep -q 'failed assertion' $(OUT)/$@/sby.log \
	  || { echo "$@: the bad input was not caught"; exit 1; }

$(filter-out lane_regs_stable_rtl_bad lane_regs_stable_release,$(BAD)) lane_regs_stable_bad:
	$(call prepare,$@)
	sed -i -e '/^depth /d' -e 's/^mode .*/mode bmc\ndepth $(BAD_DEPTH)/' -e 's/^abc pdr/smtbmc yices/' \
	  -e 's/^read_slang /read_slang -D PORTS_ONLY /' $(OUT)/$@/$(JOB)
	cd $(OUT)/$@ && timeout 1800 sby -f $(JOB) > sby.log 2>&1; tail -n 1 $(OUT)/$@/sby.log
	@grep -q 'DONE (FAIL, rc=2)' $(OUT)/$@/sby.log && grep -q 'Assert failed' $(OUT)/$@/sby.log \
	  || { echo "$@: the bad input was not caught"; exit 1; }

# PDR did not decide the value claims, so they are proved by k-induction with the harness's
# strengthening. The induction fails at 100 steps and holds at 110, and 120 leaves a margin.
VALUE_DEPTH ?= 120

lane_regs_value_top14 lane_regs_value_rtl:
	$(call prepare,$@)
	sed -i -e 's/^mode prove/mode prove\ndepth $(VALUE_DEPTH)/' -e 's/^abc pdr/smtbmc yices/' $(OUT)/$@/$(JOB)
	cd $(OUT)/$@ && timeout 1800 sby -f $(JOB) > sby.log 2>&1; tail -n 1 $(OUT)/$@/sby.log
	@grep -q 'DONE (PASS, rc=0)' $(OUT)/$@/sby.log || { echo "$@: not proved"; exit 1; }

# TOP 28 RUNS
# The run is built with the sign-off bench's Verilator options. The reaching run must park bearer 1
# with 64 reservations in lane 0, fill it again and end with no check failing. The caught run must
# stop on one of the bearer table's own checks. A bad input passes only where the verdict changes:
# parking that skips such a count is not reached, and the same fault in lane 3 is not caught.
.PHONY: top28 top28-bad $(PARK_RUNS) $(PARK_BAD)
top28: $(PARK_RUNS)
top28-bad: $(PARK_BAD)

PARK_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 2

define park_build
	rm -rf $(OUT)/$(1)/$(2) && mkdir -p $(OUT)/$(1)/$(2)/tb
	$(if $(filter release,$(word 1,$($(1)))),git -C $(REPO) archive $(RELEASE_COMMIT) rtl tb/rlc_array_tb.f | tar -x -C $(OUT)/$(1)/$(2),cp -r $(REPO)/rtl $(OUT)/$(1)/$(2)/ && cp $(REPO)/tb/rlc_array_tb.f $(OUT)/$(1)/$(2)/tb/)
	$(if $(filter none,$(3)),,patch -d $(OUT)/$(1)/$(2) -p1 --quiet < $(REPO)/tests/faults/$(3).patch)
	cd $(OUT)/$(1)/$(2) && grep -v '^tb/' tb/rlc_array_tb.f > files.f \
	  && verilator $(PARK_OPTIONS) --Mdir obj --top-module abt_park_reach_tb -o reach -f files.f \
	  $(CURDIR)/abt_park_reach_tb.sv > build.log 2>&1
	cd $(OUT)/$(1)/$(2) && timeout 600 obj/reach +verilator+seed+1 +verilator+rand+reset+2 > run.log 2>&1; echo $$? > run.status
endef

$(PARK_RUNS) $(PARK_BAD):
	$(call park_build,$@,reach,$(word 2,$($@)))
	$(call park_build,$@,caught,$(word 3,$($@)))
	@reached=no; caught=no; \
	grep -q '^REACHED' $(OUT)/$@/reach/run.log && [ "$$(cat $(OUT)/$@/reach/run.status)" = 0 ] && reached=yes; \
	grep -q 'Assertion failed in abt_park_reach_tb.dut.u_abt' $(OUT)/$@/caught/run.log \
	  && [ "$$(cat $(OUT)/$@/caught/run.status)" != 0 ] && caught=yes; \
	echo "$@: reached $$reached, caught $$caught"; \
	case $@ in \
	  abt_park_bad_reach) test $$reached = no ;; \
	  abt_park_bad_catch) test $$reached = yes && test $$caught = no ;; \
	  *) test $$reached = yes && test $$caught = yes ;; \
	esac

# TOP 15 RUNS
# A directed run of the array in which a core reset comes as a read command completes, with the pin
# falling DELAY cycles after the acknowledge and held low for HOLD cycles. A configure and a read of
# bearer 2 follow (name, patch of the reference build, patch of the caught build, DELAY, HOLD). The
# reference must pass with the request falling at the release, and the caught build must fail a
# check. A bad input passes only where that verdict changes as its comment says.
cfg_restart_top15 := none survivor_top15 1 8
# the same stuck reset on the ring side, which a single ring reset at the start never exercises
cfg_restart_bad_catch := none survivor_top15_bad_catch 1 8
# the configure drops bit 0 of the LCID, so the reference must fail its check
cfg_restart_bad_check := survivor_top15_bad_check survivor_top15 1 8
# a completed configure is not counted in STATUS, so the reference must fail its check
cfg_restart_bad_count := survivor_top15_bad_count survivor_top15 1 8
# a pin that falls at the acknowledge, so the request falls before the release
cfg_restart_bad_window := none survivor_top15 0 8
RESTART_RUNS := cfg_restart_top15
RESTART_BAD := cfg_restart_bad_catch cfg_restart_bad_check cfg_restart_bad_count cfg_restart_bad_window

# The RTL of the draw lost the configure when the request was still high at the release and fell
# later. This run checks the checkout's RTL at that point, and its bad input is the draw's RTL.
cfg_restart_rtl := none none 3 4
cfg_restart_rtl_bad := none none 3 4

.PHONY: top15 top15-bad $(RESTART_RUNS) $(RESTART_BAD) cfg_restart_rtl cfg_restart_rtl_bad
top15: $(RESTART_RUNS) cfg_restart_rtl
top15-bad: $(RESTART_BAD) cfg_restart_rtl_bad

# Top 15 was drawn on the RTL of 218e010, before the configuration handshake's fix, so its runs and
# bad inputs build that RTL, and the run of the RTL itself builds the checkout.
DRAW_COMMIT := 218e010

define restart_build
	rm -rf $(OUT)/$(1)/$(2) && mkdir -p $(OUT)/$(1)/$(2)/tb
	$(if $(filter draw,$(4)),git -C $(REPO) archive $(DRAW_COMMIT) rtl tb/rlc_array_tb.f | tar -x -C $(OUT)/$(1)/$(2),cp -r $(REPO)/rtl $(OUT)/$(1)/$(2)/ && cp $(REPO)/tb/rlc_array_tb.f $(OUT)/$(1)/$(2)/tb/)
	$(if $(filter none,$(3)),,patch -d $(OUT)/$(1)/$(2) -p1 --quiet < $(REPO)/tests/faults/$(3).patch)
	cd $(OUT)/$(1)/$(2) && grep -v '^tb/' tb/rlc_array_tb.f > files.f \
	  && verilator $(PARK_OPTIONS) --Mdir obj --top-module cfg_restart_tb -o restart -f files.f \
	  $(CURDIR)/cfg_restart_tb.sv > build.log 2>&1
	cd $(OUT)/$(1)/$(2) && timeout 300 obj/restart +verilator+seed+1 +verilator+rand+reset+2 \
	  +delay=$(word 3,$($(1))) +hold=$(word 4,$($(1))) > run.log 2>&1; echo $$? > run.status
endef

$(RESTART_RUNS) $(RESTART_BAD):
	$(call restart_build,$@,reference,$(word 1,$($@)),draw)
	$(call restart_build,$@,caught,$(word 2,$($@)),draw)
	@passed=no; window=no; caught=no; \
	grep -q '^CHECKS PASSED' $(OUT)/$@/reference/run.log && [ "$$(cat $(OUT)/$@/reference/run.status)" = 0 ] && passed=yes; \
	grep -q '^WINDOW' $(OUT)/$@/reference/run.log && grep -q '^WINDOW' $(OUT)/$@/caught/run.log && window=yes; \
	grep -q 'CHECK FAILED' $(OUT)/$@/caught/run.log && [ "$$(cat $(OUT)/$@/caught/run.status)" != 0 ] && caught=yes; \
	echo "$@: reference passed $$passed, window $$window, caught $$caught"; \
	case $@ in \
	  cfg_restart_bad_catch) test $$passed = yes && test $$window = yes && test $$caught = no ;; \
	  cfg_restart_bad_check | cfg_restart_bad_count) test $$passed = no ;; \
	  cfg_restart_bad_window) test $$passed = yes && test $$window = no ;; \
	  *) test $$passed = yes && test $$window = yes && test $$caught = yes ;; \
	esac

cfg_restart_rtl cfg_restart_rtl_bad:
	$(call restart_build,$@,reference,$(word 1,$($@)),$(if $(filter %_bad,$@),draw))
	@passed=no; \
	grep -q '^CHECKS PASSED' $(OUT)/$@/reference/run.log && [ "$$(cat $(OUT)/$@/reference/run.status)" = 0 ] && passed=yes; \
	echo "$@: the RTL passed its checks: $$passed"; \
	case $@ in *_bad) test $$passed = no ;; *) test $$passed = yes ;; esac
