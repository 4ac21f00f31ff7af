# Testbench runs

BUILD ?= build
THREADS ?= 4
SIMULATE ?= false

BENCH_BUILD := $(BUILD)/bench
BENCH_SOURCES := $(sort $(wildcard rtl/*.sv)) model/tpc_pll.sv \
  $(sort $(wildcard model/sram/*.sv)) $(sort $(wildcard model/cells/*.sv)) \
  $(shell cat tb/files.f)
BENCH_BINARY := $(BENCH_BUILD)/verilator/Vtpc_tb

# Every run, as sign-off names them; keep design JSON's bench plusargs equal
# (sign-off takes twelve runs at most)
BENCH_RUNS := workload core_reset lock_loss fabric_reset errors joins \
  full_sets stale idle backpressure bypass power_up
BENCH_QUICK_RUNS := workload errors joins

# A run passes when its last line is BENCH PASS
bench_passed = grep '^BENCH ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

$(BENCH_BUILD)/sources.f: $(BENCH_SOURCES) tb/files.f
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) > $@

# Build the bench the way sign-off does
$(BENCH_BINARY): $(BENCH_BUILD)/sources.f
	@mkdir -p $(@D)
	@echo "bench: building with Verilator"
	verilator --binary --timing --timescale 1ns/1ps --top tpc_tb -Wno-fatal \
	  -j $(THREADS) -Mdir $(@D) -o Vtpc_tb -f $< > $(@D)/build.log 2>&1

# Run a list of runs in Verilator, then in the simulator
define bench_recipe
	@passed=0; failed=0; \
	for run in $(1); do \
	  log=$(BENCH_BUILD)/verilator/$$run.log; \
	  $(BENCH_BINARY) +verilator+quiet +test=$$run > $$log 2>&1; \
	  if $(call bench_passed,$$log); then passed=$$((passed + 1)); echo "bench: verilator $$run passed"; \
	  else failed=$$((failed + 1)); echo "bench: verilator $$run FAILED, see $$log"; fi; \
	done; \
	for run in $(2); do \
	  log=$(BENCH_BUILD)/simulator/$$run.log; \
	  mkdir -p $(BENCH_BUILD)/simulator; \
	  $(SIMULATE) -f $(BENCH_BUILD)/sources.f --top tpc_tb --timescale 1ns/1ps +test=$$run > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_passed,$$log); then passed=$$((passed + 1)); echo "bench: simulator $$run passed"; \
	  else failed=$$((failed + 1)); echo "bench: simulator $$run FAILED, see $$log"; fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_BINARY)
	$(call bench_recipe,$(BENCH_RUNS),$(BENCH_RUNS))

bench-quick: $(BENCH_BINARY)
	$(call bench_recipe,$(BENCH_QUICK_RUNS),)

.PHONY: bench bench-quick
