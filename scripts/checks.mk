# Own checks of the targets that sign-off does not measure

CHECKS := $(BUILD)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
CHECK_CELL_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SLICE_MACRO_LEFS := $(foreach m,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(CHECK_PLATFORM)/lef/$(m).lef)
CHECK_TOP_MACRO_LEFS := $(foreach m,fakeram7_256x256 fakeregfile_128x64,$(CHECK_PLATFORM)/lef/$(m).lef)
CHECK_PLL_VIEWS := views/pll

# final views once routed, the placement until then
final_or_placed = $(or $(wildcard $(BUILD)/$(1)/final/$(1).$(2)),$(BUILD)/$(1)/3_place.$(2))
CHECK_SLICE_NETLIST = $(call final_or_placed,tpc_slice,v)
CHECK_TOP_NETLIST = $(call final_or_placed,tpc_top,v)
CHECK_SLICE_DEF = $(call final_or_placed,tpc_slice,def)
CHECK_TOP_DEF = $(call final_or_placed,tpc_top,def)
CHECK_SLICE_LEF = $(or $(wildcard $(BUILD)/tpc_slice/final/tpc_slice.lef),$(BUILD)/tpc_slice/tpc_slice.lef)

# sign-off reports of each level, as the runs write them
SLICE_SIGNOFF_OUT ?= $(BUILD)/signoff/tpc_slice
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/tpc_top

# ---------------------------------------------------------------------------
# scan shift through every chain

$(CHECK_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(CHECK_PLATFORM)/verilog/stdcell --out $@

# The slice's chain n is on scan_in[n]. At the top, slice k takes
# scan_in[8k+7:8k] and the top's own chains scan_in[39:32].
SCAN_SIMULATOR ?= $(SIMULATE)
SCAN_SLICE_CHAINS := --chains $(BUILD)/tpc_slice/scan_chains.tsv::0
SCAN_TOP_CHAINS := --chains $(BUILD)/tpc_top/scan_chains.tsv::32 \
  --chains $(BUILD)/tpc_slice/scan_chains.tsv:u_slice0:0 --chains $(BUILD)/tpc_slice/scan_chains.tsv:u_slice1:8 \
  --chains $(BUILD)/tpc_slice/scan_chains.tsv:u_slice2:16 --chains $(BUILD)/tpc_slice/scan_chains.tsv:u_slice3:24
scan_shift = python3 scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --cells $(CHECK_CELL_MODELS) \
  --threads $(THREADS) --set test_mode=1

scan-shift-slice: $(CHECK_CELL_MODELS)
	$(scan_shift) --top tpc_slice --netlist $(CHECK_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) \
	  --clock clk --set rst_n=1 --build $(CHECKS)/scan/tpc_slice

scan-shift-top: $(CHECK_CELL_MODELS)
	$(scan_shift) --top tpc_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  --model model/tpc_pll.sv $(SCAN_TOP_CHAINS) --clock test_clk --set core_rst_n=1 --set fab_rst_n=1 \
	  --build $(CHECKS)/scan/tpc_top

# The shift must fail on a slice whose chain 0 has two flops traded (same
# length, wrong order) and on one whose two flops took each other's scan
# input (a loop cut out of the chain).
scan-shift-cases: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECKS)/cases
	for fault in exchange cross; do \
	  python3 scripts/chain_faults.py --netlist $(CHECK_SLICE_NETLIST) --chains $(BUILD)/tpc_slice/scan_chains.tsv \
	    --fault $$fault --out $(CHECKS)/cases/scan_$$fault.v; \
	  ! $(scan_shift) --top tpc_slice --netlist $(CHECKS)/cases/scan_$$fault.v $(SCAN_SLICE_CHAINS) \
	    --clock clk --set rst_n=1 --build $(CHECKS)/cases/scan_$$fault > $(CHECKS)/cases/scan_$$fault.log; \
	done
	grep -q 'FAIL own chain 0 .* 0 of [0-9]* bits out wrong, [1-9][0-9]* flops out of place' $(CHECKS)/cases/scan_exchange.log
	grep -q 'FAIL own chain 0 .* [1-9][0-9]* of [0-9]* bits out wrong' $(CHECKS)/cases/scan_cross.log
	@echo "scan shift: failed on both faulty chains as it must"

# ---------------------------------------------------------------------------
# no unknown control output after reset, in four states

UNKNOWN_SOURCES := $(sort $(wildcard rtl/*.sv)) model/tpc_pll.sv $(sort $(wildcard model/sram/*.sv)) \
  $(sort $(wildcard model/cells/*.sv)) tests/signoff/tpc_unknown_tb.sv

unknown-outputs:
	SIMULATE="$(SIMULATE)" scripts/unknown_outputs.sh $(CHECKS)/unknown $(UNKNOWN_SOURCES)

# The check must fail on RTL whose axi_arvalid is no longer held low at power-up.
unknown-outputs-cases:
	@mkdir -p $(CHECKS)/cases/unknown
	sed 's/assign arvalid = arvalid_q & ~burst_clear;/assign arvalid = arvalid_q;/' rtl/tpc_axi_master.sv \
	  > $(CHECKS)/cases/unknown/tpc_axi_master.sv
	! cmp -s rtl/tpc_axi_master.sv $(CHECKS)/cases/unknown/tpc_axi_master.sv
	! SIMULATE="$(SIMULATE)" scripts/unknown_outputs.sh $(CHECKS)/cases/unknown \
	  $(subst rtl/tpc_axi_master.sv,$(CHECKS)/cases/unknown/tpc_axi_master.sv,$(UNKNOWN_SOURCES))
	grep -q 'unknown: FAIL axi_arvalid unknown' $(CHECKS)/cases/unknown/run.log
	@echo "unknown outputs: failed on the faulty RTL as it must"

# ---------------------------------------------------------------------------
# flat timing and core clock skew across both levels

# Routed levels bring their extracted SPEF; placed ones get estimated
# parasitics and ideal clocks. FLAT_FROM=placed takes the placement even
# when routed views exist, and the sign-off's own exports can stand in for
# the flow's (FLAT_*_NETLIST, and FLAT_*_SPEF with {corner} for SS or FF).
FLAT_FROM ?= $(if $(and $(wildcard $(BUILD)/tpc_slice/final/tpc_slice.v),$(wildcard $(BUILD)/tpc_top/final/tpc_top.v)),routed,placed)
FLAT_SLICE_NETLIST ?= $(BUILD)/tpc_slice/final/tpc_slice.v
FLAT_TOP_NETLIST ?= $(BUILD)/tpc_top/final/tpc_top.v
FLAT_SLICE_SPEF ?= $(BUILD)/tpc_slice/final/tpc_slice.spef
FLAT_TOP_SPEF ?= $(BUILD)/tpc_top/final/tpc_top.spef
flat_placed = --top-netlist $(BUILD)/tpc_top/3_place.v --slice-netlist $(BUILD)/tpc_slice/3_place.v \
  --top-def $(BUILD)/tpc_top/3_place.def --slice-def $(BUILD)/tpc_slice/3_place.def --cell-lefs "$(CHECK_CELL_LEFS)" \
  --slice-macro-lefs "$(CHECK_SLICE_MACRO_LEFS)" \
  --top-macro-lefs "$(CHECK_TOP_MACRO_LEFS) $(BUILD)/tpc_slice/tpc_slice.lef $(CHECK_PLL_VIEWS)/tpc_pll.lef" \
  --slice-lib $(BUILD)/tpc_slice/tpc_slice_ss.lib
flat_timing = python3 scripts/flat_timing.py --platform $(CHECK_PLATFORM) --pll-views $(CHECK_PLL_VIEWS) --threads $(THREADS) \
  $(if $(filter routed,$(FLAT_FROM)),--routed --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
    --top-spef $(FLAT_TOP_SPEF) --slice-spef $(FLAT_SLICE_SPEF),$(flat_placed))

flat-timing:
	$(flat_timing) --check timing --build $(CHECKS)/flat

clock-skew:
	$(flat_timing) --check skew --build $(CHECKS)/skew

# Timing must fail with the clocks propagated through the placed levels,
# whose clock nets have no tree yet; so must the skew, which a placement
# cannot give at all. Shift mode must fail with the kit's clock gate views,
# which pass no rising edge through the root clock gates.
flat-timing-cases:
	@mkdir -p $(CHECKS)/cases
	! python3 scripts/flat_timing.py --check skew --platform $(CHECK_PLATFORM) --pll-views $(CHECK_PLL_VIEWS) \
	  $(flat_placed) --build $(CHECKS)/cases/skew > $(CHECKS)/cases/skew_placed.log
	grep -q 'a placed database has no clock tree' $(CHECKS)/cases/skew_placed.log
	! python3 scripts/flat_timing.py --check skew --propagate --corners SS --platform $(CHECK_PLATFORM) \
	  --pll-views $(CHECK_PLL_VIEWS) --threads $(THREADS) $(flat_placed) \
	  --build $(CHECKS)/cases/skew_propagated > $(CHECKS)/cases/skew_propagated.log
	grep -q 'FAIL core clock skew SS' $(CHECKS)/cases/skew_propagated.log
	! $(flat_timing) --check timing --modes shift --corners SS --kit-clock-gates \
	  --build $(CHECKS)/cases/kit_clock_gates > $(CHECKS)/cases/kit_clock_gates.log
	grep -Eq 'FAIL shift SS: .* [1-9][0-9]* of [0-9]+ registers untimed' $(CHECKS)/cases/kit_clock_gates.log
	@echo "flat timing and skew: failed on the placed levels and the kit's clock gates as they must"

# ---------------------------------------------------------------------------
# static drop over both levels, from the sign-off reports

ir-drop:
	python3 scripts/ir_drop.py --level tpc_slice=$(SLICE_SIGNOFF_OUT)/report.json \
	  --level tpc_top=$(TOP_SIGNOFF_OUT)/report.json

# The sum must fail on a slice report whose VDD drop is raised to 3.5%.
ir-drop-cases:
	@mkdir -p $(CHECKS)/cases
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"); \
	  item["text"] = "3.5 % (at most 1), 24.5 mV at a raised case"; json.dump(report, open(sys.argv[2], "w"))' \
	  $(SLICE_SIGNOFF_OUT)/report.json $(CHECKS)/cases/ir_raised.json
	! python3 scripts/ir_drop.py --level tpc_slice=$(CHECKS)/cases/ir_raised.json --pll "" > $(CHECKS)/cases/ir_raised.log
	grep -q 'FAIL VDD: 3.500%' $(CHECKS)/cases/ir_raised.log
	@echo "ir drop: failed on the raised drop as it must"

# ---------------------------------------------------------------------------
# SLVT share, slice utilization and channels

slvt-share:
	python3 scripts/slvt_share.py --level tpc_slice=$(CHECK_SLICE_NETLIST):4 --level tpc_top=$(CHECK_TOP_NETLIST):1

# The share must fail on a slice with every RVT cell turned SLVT.
slvt-share-cases:
	@mkdir -p $(CHECKS)/cases
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_SLICE_NETLIST) > $(CHECKS)/cases/slvt_all.v
	! python3 scripts/slvt_share.py --level tpc_slice=$(CHECKS)/cases/slvt_all.v:4 \
	  --level tpc_top=$(CHECK_TOP_NETLIST):1 > $(CHECKS)/cases/slvt_all.log
	grep -q 'FAIL tpc_slice' $(CHECKS)/cases/slvt_all.log
	@echo "slvt share: failed on the all-SLVT slice as it must"

area_targets = AREA_UTILIZATION=54 AREA_CHANNEL=12 openroad -no_init -no_splash -exit -threads 1 scripts/area_targets.tcl

slice-utilization:
	AREA_LEVEL=tpc_slice AREA_DEF=$(CHECK_SLICE_DEF) AREA_LEFS="$(CHECK_CELL_LEFS) $(CHECK_SLICE_MACRO_LEFS)" \
	  $(area_targets) | grep '^area: '

slice-channels:
	AREA_LEVEL=tpc_top AREA_DEF=$(CHECK_TOP_DEF) \
	  AREA_LEFS="$(CHECK_CELL_LEFS) $(CHECK_TOP_MACRO_LEFS) $(CHECK_SLICE_LEF) $(CHECK_PLL_VIEWS)/tpc_pll.lef" \
	  $(area_targets) | grep '^area: '

# The checks must fail on a slice whose upper rows are gone, which halves its
# core, and on a top whose last slice stands 4 um further east.
area-cases:
	@mkdir -p $(CHECKS)/cases
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  rows = [float(match.group(1)) for match in re.finditer(r"^ROW \S+ \S+ \S+ (\S+)", text, re.M)]; \
	  middle = (min(rows) + max(rows)) / 2; \
	  text = re.sub(r"^ROW \S+ \S+ \S+ (\S+) .*\n", lambda match: "" if float(match.group(1)) > middle else match.group(0), text, flags=re.M); \
	  open(sys.argv[2], "w").write(text)' $(CHECK_SLICE_DEF) $(CHECKS)/cases/area_half_core.def
	! AREA_LEVEL=tpc_slice AREA_DEF=$(CHECKS)/cases/area_half_core.def \
	  AREA_LEFS="$(CHECK_CELL_LEFS) $(CHECK_SLICE_MACRO_LEFS)" $(area_targets) > $(CHECKS)/cases/area_half_core.log
	grep -q 'FAIL slice utilization' $(CHECKS)/cases/area_half_core.log
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(- u_slice3 tpc_slice \+ \w+ \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 4000), text); \
	  assert count == 1; open(sys.argv[2], "w").write(text)' $(CHECK_TOP_DEF) $(CHECKS)/cases/area_wide_channel.def
	! AREA_LEVEL=tpc_top AREA_DEF=$(CHECKS)/cases/area_wide_channel.def \
	  AREA_LEFS="$(CHECK_CELL_LEFS) $(CHECK_TOP_MACRO_LEFS) $(CHECK_SLICE_LEF) $(CHECK_PLL_VIEWS)/tpc_pll.lef" \
	  $(area_targets) > $(CHECKS)/cases/area_wide_channel.log
	grep -Eq 'FAIL channel u_slice2 to u_slice3 1[4-9]\.[0-9]+ um' $(CHECKS)/cases/area_wide_channel.log
	@echo "area targets: failed on the halved core and the wide channel as they must"

# ---------------------------------------------------------------------------
# constraints against the limits, in minutes, beside the top's timing audit
# (sdc, exceptions, clocks, constrained), which takes nearly four hours

constraint_check = python3 scripts/constraint_check.py --limits signoff/tpc_top.limits.toml \
  --platform $(CHECK_PLATFORM) --pll-views $(CHECK_PLL_VIEWS) --threads $(THREADS) \
  --slice-netlist $(CHECK_SLICE_NETLIST)

top-constraints:
	$(constraint_check) --top-netlist $(CHECK_TOP_NETLIST) --build $(CHECKS)/constraints

# The check must fail on a functional SDC whose AXI outputs take 300 ps where
# the limits ask 425, and whose first false path has lost its reason, and on
# a shift SDC that gives axi_rready no output delay.
top-constraints-cases:
	@mkdir -p $(CHECKS)/cases/constraints
	sed -e 's/-max 425 $$axi_outputs/-max 300 $$axi_outputs/' \
	  -e '/^# No hold check between asynchronous clocks/d' constraints/tpc_top.func.sdc \
	  > $(CHECKS)/cases/constraints/tpc_top.func.sdc
	! cmp -s constraints/tpc_top.func.sdc $(CHECKS)/cases/constraints/tpc_top.func.sdc
	! $(constraint_check) --top-netlist $(CHECK_TOP_NETLIST) --modes func \
	  --sdc $(CHECKS)/cases/constraints/tpc_top.{mode}.sdc --build $(CHECKS)/cases/constraints \
	  > $(CHECKS)/cases/constraints.log
	grep -q 'output_delay -max 300 ps on axi_arvalid, easier than the limits. 425 ps' $(CHECKS)/cases/constraints.log
	line=$$(grep -n -m 1 '^set_false_path' $(CHECKS)/cases/constraints/tpc_top.func.sdc | cut -d: -f1); \
	  grep -q "exception without a reason above it at .*tpc_top.func.sdc:$$line\$$" $(CHECKS)/cases/constraints.log
	@mkdir -p $(CHECKS)/cases/endpoints
	sed 's/ axi_arvalid axi_rready$$/ axi_arvalid/' constraints/tpc_top.shift.sdc \
	  > $(CHECKS)/cases/endpoints/tpc_top.shift.sdc
	! cmp -s constraints/tpc_top.shift.sdc $(CHECKS)/cases/endpoints/tpc_top.shift.sdc
	! $(constraint_check) --top-netlist $(CHECK_TOP_NETLIST) --modes shift \
	  --sdc $(CHECKS)/cases/endpoints/tpc_top.{mode}.sdc --build $(CHECKS)/cases/endpoints \
	  > $(CHECKS)/cases/endpoints.log
	grep -q 'shift: unconstrained endpoint axi_rready (check_setup)' $(CHECKS)/cases/endpoints.log
	grep -q 'shift: unconstrained endpoint axi_rready (path)' $(CHECKS)/cases/endpoints.log
	@echo "constraints: failed on the eased budget, the bare exception and the output without a delay as it must"

.PHONY: top-constraints top-constraints-cases

# ---------------------------------------------------------------------------
# all of them

OWN_CHECKS := scan-shift-slice scan-shift-top unknown-outputs flat-timing clock-skew ir-drop \
  slvt-share slice-utilization slice-channels idle-power top-constraints
OWN_CHECK_CASES := scan-shift-cases unknown-outputs-cases flat-timing-cases ir-drop-cases \
  slvt-share-cases area-cases idle-power-cases top-constraints-cases

# Run every check, whatever the earlier ones gave, and count them.
own-checks own-check-cases:
	@passed=0; failed=0; missed=""; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECK_CASES)); do \
	  echo "checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "checks: failed:$$missed"; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: scan-shift-slice scan-shift-top scan-shift-cases unknown-outputs unknown-outputs-cases
.PHONY: flat-timing clock-skew flat-timing-cases ir-drop ir-drop-cases slvt-share slvt-share-cases
.PHONY: slice-utilization slice-channels area-cases own-checks own-check-cases

# ---------------------------------------------------------------------------
# idle standard-cell power against full load, on the final netlists

# Power is taken at the typical corner. The SRAMs and the PLL have abstract
# views alone, so every figure is an estimate.
POWER := $(BUILD)/power
POWER_SIMULATOR ?= $(SIMULATE)
POWER_CELL_MODELS := $(POWER)/cells/asap7_cells.v
POWER_MODELS := $(sort $(wildcard model/sram/*.sv)) model/tpc_pll.sv
POWER_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
  $(foreach m,fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64,\
    $(CHECK_PLATFORM)/lib/NLDM/$(m).lib) \
  $(CHECK_PLL_VIEWS)/tpc_pll_tt.lib
idle_power = python3 scripts/idle_power.py --simulator "$(POWER_SIMULATOR)" --threads $(THREADS) \
  --netlist-sources $(POWER_CELL_MODELS) $(POWER_MODELS) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
  --bench $(shell cat tb/files.f) --libs $(POWER_LIBS) --netlists $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
  --slice-spef $(subst {corner},TT,$(FLAT_SLICE_SPEF)) --top-spef $(subst {corner},TT,$(FLAT_TOP_SPEF)) --routed

$(POWER_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(CHECK_PLATFORM)/verilog/stdcell --out $@

idle-power: $(POWER_CELL_MODELS)
	$(idle_power) --build $(POWER)/check

# The share must fail when the idle window is given the activity of full load.
idle-power-cases: $(POWER_CELL_MODELS)
	@mkdir -p $(POWER)/cases
	! $(idle_power) --activity load=$(firstword $(wildcard $(POWER)/check/load.*)) \
	  --activity idle=$(firstword $(wildcard $(POWER)/check/load.*)) \
	  --build $(POWER)/cases/idle_at_load > $(POWER)/cases/idle_at_load.log
	grep -q 'FAIL idle standard-cell power .* is 100.0% of full load' $(POWER)/cases/idle_at_load.log
	@echo "idle power: failed on an idle window under full load as it must"

.PHONY: idle-power idle-power-cases
