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

# The slice alone at its own pins (tb/tpc_slice_tb.sv), as sign-off's extra
# bench of the slice runs it; keep SLICE_BENCH_RUNS equal to the plusargs of
# the [[extra_bench]] in signoff/tpc_slice.toml ("name:seed")
SLICE_BENCH_BUILD := $(BUILD)/slice-bench
SLICE_BENCH_SOURCES := $(addprefix rtl/,tpc_ram_sp.sv tpc_shift_queue.sv tpc_slice_ctrl.sv \
  tpc_walker.sv tpc_header_cache.sv tpc_tracker.sv tpc_reorder.sv tpc_slice.sv) \
  $(addprefix model/sram/,fakeram7_128x64.sv fakeram_256x128.sv fakeram7_64x256.sv) \
  $(addprefix tb/,tpc_tb_pkg.sv tpc_ref_model.sv tpc_scoreboard.sv tpc_layer_agent.sv tpc_slice_tb.sv)
SLICE_BENCH_BINARY := $(SLICE_BENCH_BUILD)/verilator/Vtpc_slice_tb
SLICE_BENCH_RUNS := slice_traffic:1 slice_traffic:2 grant_backlog:1 unused_words:1 short_reset:1 sleep_owed:1

$(SLICE_BENCH_BUILD)/sources.f: $(SLICE_BENCH_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $(SLICE_BENCH_SOURCES) > $@

$(SLICE_BENCH_BINARY): $(SLICE_BENCH_BUILD)/sources.f
	@mkdir -p $(@D)
	@echo "bench-slice: building with Verilator"
	verilator --binary --timing --timescale 1ns/1ps --top tpc_slice_tb -Wno-fatal \
	  -j $(THREADS) -Mdir $(@D) -o Vtpc_slice_tb -f $< > $(@D)/build.log 2>&1

bench-slice: $(SLICE_BENCH_BINARY)
	@passed=0; failed=0; mkdir -p $(SLICE_BENCH_BUILD)/simulator; \
	for entry in $(SLICE_BENCH_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  log=$(SLICE_BENCH_BUILD)/verilator/$$run.$$seed.log; \
	  $(SLICE_BENCH_BINARY) +verilator+quiet +test=$$run +seed=$$seed > $$log 2>&1; \
	  if $(call bench_passed,$$log); then passed=$$((passed + 1)); echo "bench-slice: verilator $$run seed $$seed passed"; \
	  else failed=$$((failed + 1)); echo "bench-slice: verilator $$run seed $$seed FAILED, see $$log"; fi; \
	  log=$(SLICE_BENCH_BUILD)/simulator/$$run.$$seed.log; \
	  $(SIMULATE) -f $(SLICE_BENCH_BUILD)/sources.f --top tpc_slice_tb --timescale 1ns/1ps +test=$$run +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_passed,$$log); then passed=$$((passed + 1)); echo "bench-slice: simulator $$run seed $$seed passed"; \
	  else failed=$$((failed + 1)); echo "bench-slice: simulator $$run seed $$seed FAILED, see $$log"; fi; \
	done; \
	echo "bench-slice: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: bench-slice
