# Testbench runs in the simulator, from the repository root:
#   make -f tools/sim.mk bench            every run
#   make -f tools/sim.mk bench-order      one run
#   make -f tools/sim.mk bench SEED=5     another seed for every run

POPPY ?= poppy
SEED ?= 1
BENCH_DIR ?= build/bench
BENCH_FILES := tb/rlc_array_tb.f
# The simulator's own summary lines start with "poppy: " and may follow the bench's last line.
BENCH_TESTS := workload latency backpressure stall small resets segment order flush wrap ring bearers held flush_held \
  conf_first_beat fill_turns ring_reset_command

.PHONY: bench $(addprefix bench-,$(BENCH_TESTS))

bench: $(addprefix bench-,$(BENCH_TESTS))

$(addprefix bench-,$(BENCH_TESTS)): bench-%:
	@mkdir -p $(BENCH_DIR)
	$(POPPY) sim -f $(BENCH_FILES) --top rlc_array_tb --seed $(SEED) --threads 1 \
	  +test=$* +seed=$(SEED) +period_ns=1 > $(BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; last=$$(grep -v '^poppy: ' $(BENCH_DIR)/$*.log | tail -n 1); echo "$$last"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS"
