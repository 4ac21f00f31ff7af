# Lutetium-TPC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := place-top

THREADS ?= 4
# the RTL default, which the equivalence reference states
TRACKER_ENTRIES := 24
BUILD := build
STAMPS := $(BUILD)/stamps

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR THREADS
export FLOW_DIR := $(CURDIR)/flow

include tools/tools.mk
-include flow/pll/pll.mk
-include model/model.mk
-include tb/bench.mk
-include flow/tpc_top/backend.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/docs.mk
-include scripts/pace.mk

# Liberty of the three flavours at one corner (SS, TT, FF)
cell_libs = $(foreach vt,RVT LVT SLVT,\
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# is redone on new content and not on new dates, wherever the checkout is.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null | sed 's| $(CURDIR)/| |'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: inputs of $(basename $(notdir $@)) changed"; fi
endef

FORCE:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# sources and constraints

RTL := $(sort $(wildcard rtl/*.sv))
# the top's own module and its clock output buffer stay out of the slice
SLICE_RTL := $(filter-out rtl/tpc_top.sv rtl/tpc_clock_buffer.sv,$(RTL))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
# each level's stages are redone on its own constraints alone
SLICE_CONSTRAINTS := $(filter constraints/tpc_slice.%,$(CONSTRAINTS))
TOP_CONSTRAINTS := $(filter constraints/tpc_top.%,$(CONSTRAINTS))

# Until the constraints are written, a clock alone times the logic
SLICE_SDC := $(or $(wildcard constraints/tpc_slice.func.sdc),$(BUILD)/synth/tpc_slice.clock.sdc)
TOP_SDC := $(or $(wildcard constraints/tpc_top.func.sdc),$(BUILD)/synth/tpc_top.clock.sdc)

$(BUILD)/synth/tpc_slice.clock.sdc:
	@mkdir -p $(@D)
	echo 'create_clock -name core_clk -period 943 [get_ports clk]' > $@

$(BUILD)/synth/tpc_top.clock.sdc:
	@mkdir -p $(@D)
	{ echo 'create_clock -name core_clk -period 943 [get_pins u_pll/clk_out]'; \
	  echo 'create_clock -name fab_clk -period 2500 [get_ports fab_clk]'; \
	  echo 'create_clock -name ref_clk -period 26040 [get_ports ref_clk]'; \
	  echo 'set_clock_groups -asynchronous -group core_clk -group fab_clk -group ref_clk'; } > $@

# ---------------------------------------------------------------------------
# synthesis

SLICE := $(BUILD)/tpc_slice
TOP := $(BUILD)/tpc_top
SLICE_MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_128x64
TOP_MACROS := fakeram7_256x256 fakeregfile_128x64
export PLL_VIEW_DIR ?= $(CURDIR)/views/pll
PLL_LEF = $(PLL_VIEW_DIR)/tpc_pll.lef
pll_lib = $(wildcard $(PLL_VIEW_DIR)/tpc_pll_$(1).lib)
slice_lib = $(SLICE)/tpc_slice_$(1).lib
SLICE_LEF := $(SLICE)/tpc_slice.lef
SLICE_MACRO_LIBS := $(foreach m,$(SLICE_MACROS),$(NLDM)/$(m).lib)
TOP_MACRO_LIBS := $(foreach m,$(TOP_MACROS),$(NLDM)/$(m).lib)

SYNTH_SLICE := $(SLICE)/synth/tpc_slice.v
SYNTH_TOP := $(TOP)/synth/tpc_top.v

$(STAMPS)/synth-slice.sha: FORCE $(SLICE_SDC)
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONSTRAINTS) tools/synth.tcl,)

$(SYNTH_SLICE): $(STAMPS)/synth-slice.sha
	@mkdir -p $(@D)
	SYNTH_TOP=tpc_slice SYNTH_OUT=$(@D) SYNTH_RTL="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_LIBS="$(call cell_libs,SS)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

# The top takes the slice as a black box timed by its abstract. The PLL is a
# library cell once its views exist, and a black box of its model before.
PLL_TIMING := $(wildcard $(call pll_lib,ss))
TOP_SYNTH_RTL := $(RTL) $(if $(PLL_TIMING),,$(wildcard model/tpc_pll.sv))
TOP_BLACKBOX := tpc_slice $(if $(PLL_TIMING),,tpc_pll)

$(STAMPS)/synth-top.sha: FORCE $(TOP_SDC) $(SLICE)/abstract.done
	$(call stamp,$(TOP_SYNTH_RTL) $(TOP_SDC) $(TOP_CONSTRAINTS) $(call slice_lib,ss) $(PLL_TIMING) tools/synth.tcl,)

$(SYNTH_TOP): $(STAMPS)/synth-top.sha
	@mkdir -p $(@D)
	SYNTH_TOP=tpc_top SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLACKBOX="$(TOP_BLACKBOX)" \
	SYNTH_LIBS="$(call cell_libs,SS)" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS) $(call slice_lib,ss) $(PLL_TIMING)" \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

synth-slice: $(SYNTH_SLICE)
synth-top: $(SYNTH_TOP)

# ---------------------------------------------------------------------------
# layout: each stage starts from the last stage's database

FLOW_COMMON := flow/common.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl)
# The slice's stages leave out the top's own hooks, which they never source
SLICE_FLOW_COMMON := flow/common.tcl tools/tools.mk $(filter-out tools/hooks/top_%,$(wildcard tools/hooks/*.tcl))
export SLICE_VIEW_DIR := $(CURDIR)/$(SLICE)

# layout LEVEL SCRIPT START [CORNER] [SDC] [SETTINGS]
define layout
	@mkdir -p $(BUILD)/$(1)/logs
	BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) NETLIST=$($(1)_netlist) SDC=$(or $(5),$($(1)_sdc)) \
	START_DB=$(3) CORNER=$(or $(4),SS) $(6) \
	$(LAYOUT) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2)$(if $(4),_$(4)).log
endef
tpc_slice_netlist := $(SYNTH_SLICE)
tpc_slice_sdc := $(SLICE_SDC)
tpc_top_netlist := $(SYNTH_TOP)
tpc_top_sdc := $(TOP_SDC)

# slice floorplan, scan flops and power grid
$(STAMPS)/floorplan-slice.sha: FORCE $(SYNTH_SLICE)
	$(call stamp,$(SYNTH_SLICE) $(SLICE_SDC) $(SLICE_CONSTRAINTS) $(SLICE_FLOW_COMMON) flow/scan_swap.tcl \
	  $(addprefix flow/tpc_slice/,setup.tcl floorplan.tcl pdn.tcl),)

$(SLICE)/2_floorplan.odb: $(STAMPS)/floorplan-slice.sha
	$(call layout,tpc_slice,floorplan,)

# slice global placement, scan chains and flow checks
$(STAMPS)/global-place-slice.sha: FORCE $(SLICE)/2_floorplan.odb
	$(call stamp,$(SLICE)/2_floorplan.odb $(SLICE_SDC) $(SLICE_CONSTRAINTS) $(SLICE_FLOW_COMMON) flow/scan_stitch.tcl \
	  flow/checks.tcl $(addprefix flow/tpc_slice/,setup.tcl place.tcl),)

$(SLICE)/3_1_global_place.odb: $(STAMPS)/global-place-slice.sha
	$(call layout,tpc_slice,place,$(CURDIR)/$(SLICE)/2_floorplan.odb)

# slice repair and legal placement
$(STAMPS)/place-slice.sha: FORCE $(SLICE)/3_1_global_place.odb
	$(call stamp,$(SLICE)/3_1_global_place.odb $(SLICE_SDC) $(SLICE_CONSTRAINTS) $(SLICE_FLOW_COMMON) \
	  $(addprefix flow/tpc_slice/,setup.tcl detail_place.tcl),)

$(SLICE)/3_place.odb: $(STAMPS)/place-slice.sha
	$(call layout,tpc_slice,detail_place,$(CURDIR)/$(SLICE)/3_1_global_place.odb)

# Slice clock tree, with setup and hold repair at SS and FF, which every
# later stage times together. The stages after it read the budgets against
# the built tree.
BOTH_CORNERS := CORNERS="SS FF"
BUILT_TREE := CORNERS="SS FF" CLOCK_TREE_BUILT=1

$(STAMPS)/cts-slice.sha: FORCE $(SLICE)/3_place.odb
	$(call stamp,$(SLICE)/3_place.odb $(SLICE_SDC) $(SLICE_CONSTRAINTS) $(SLICE_FLOW_COMMON) \
	  $(addprefix flow/tpc_slice/,setup.tcl cts.tcl),)

$(SLICE)/4_cts.odb: $(STAMPS)/cts-slice.sha
	$(call layout,tpc_slice,cts,$(CURDIR)/$(SLICE)/3_place.odb,,,$(BOTH_CORNERS))

# slice global route, with repair on its wires, then detailed route and fill
$(STAMPS)/global-route-slice.sha: FORCE $(SLICE)/4_cts.odb
	$(call stamp,$(SLICE)/4_cts.odb $(SLICE_SDC) $(SLICE_CONSTRAINTS) $(SLICE_FLOW_COMMON) \
	  $(addprefix flow/tpc_slice/,setup.tcl global_route.tcl),)

$(SLICE)/5_1_global_route.odb: $(STAMPS)/global-route-slice.sha
	$(call layout,tpc_slice,global_route,$(CURDIR)/$(SLICE)/4_cts.odb,,,$(BUILT_TREE))

$(STAMPS)/route-slice.sha: FORCE $(SLICE)/5_1_global_route.odb
	$(call stamp,$(SLICE)/5_1_global_route.odb $(SLICE_SDC) $(SLICE_CONSTRAINTS) $(SLICE_FLOW_COMMON) \
	  $(addprefix flow/tpc_slice/,setup.tcl route.tcl),)

$(SLICE)/5_route.odb: $(STAMPS)/route-slice.sha
	$(call layout,tpc_slice,route,$(CURDIR)/$(SLICE)/5_1_global_route.odb,,,$(BUILT_TREE))

# Last violations mended on the routed slice: hold in scan shift under its
# own constraints, then func
SLICE_SHIFT_SDC := constraints/tpc_slice.shift.sdc
$(STAMPS)/eco-slice.sha: FORCE $(SLICE)/5_route.odb
	$(call stamp,$(SLICE)/5_route.odb $(SLICE_SDC) $(SLICE_CONSTRAINTS) $(SLICE_FLOW_COMMON) \
	  $(addprefix flow/tpc_slice/,setup.tcl eco.tcl eco_shift.tcl),)

$(SLICE)/6_eco.odb: $(STAMPS)/eco-slice.sha
	$(call layout,tpc_slice,eco_shift,$(CURDIR)/$(SLICE)/5_route.odb,,$(SLICE_SHIFT_SDC),$(BUILT_TREE))
	$(call layout,tpc_slice,eco,$(CURDIR)/$(SLICE)/6_1_eco_shift.odb,,,$(BUILT_TREE))

# Final slice: database, DEF, netlist and parasitics, then the GDS, streamed
# with the platform's layer map from a run-time copy of its KLayout
# technology that names the LEFs from the DEF's folder
SLICE_FINAL := $(SLICE)/final

$(STAMPS)/final-slice.sha: FORCE $(SLICE)/6_eco.odb
	$(call stamp,$(SLICE)/6_eco.odb $(SLICE_SDC) $(SLICE_CONSTRAINTS) $(SLICE_FLOW_COMMON) \
	  $(addprefix flow/tpc_slice/,setup.tcl final.tcl),)

$(SLICE_FINAL)/tpc_slice.odb: $(STAMPS)/final-slice.sha
	$(call layout,tpc_slice,final,$(CURDIR)/$(SLICE)/6_eco.odb,,,CLOCK_TREE_BUILT=1)

SLICE_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(@D)

$(SLICE_FINAL)/tpc_slice.gds: $(SLICE_FINAL)/tpc_slice.odb $(SLICE_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tpc_slice \
	  -rd in_def=$(SLICE_FINAL)/tpc_slice.def -rd in_files="$(SLICE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_FINAL)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE)/logs/gds.log
	! grep -q '^\[ERROR\]' $(SLICE)/logs/gds.log

# Abstract and Liberty of the routed slice, each corner in a session of its
# own and timed without the driving cell on the clock port
SLICE_FINAL_VIEWS := $(SLICE_FINAL)/tpc_slice.lef $(foreach c,ss tt ff,$(SLICE_FINAL)/tpc_slice_$(c).lib)
$(SLICE_FINAL)/views.done: $(SLICE_FINAL)/tpc_slice.odb $(SLICE)/abstract.sdc flow/tpc_slice/views.tcl
	$(call layout,tpc_slice,views,$(CURDIR)/$(SLICE_FINAL)/tpc_slice.odb,SS,$(SLICE)/abstract.sdc,CLOCK_TREE_BUILT=1)
	$(call layout,tpc_slice,views,$(CURDIR)/$(SLICE_FINAL)/tpc_slice.odb,TT,$(SLICE)/abstract.sdc,CLOCK_TREE_BUILT=1)
	$(call layout,tpc_slice,views,$(CURDIR)/$(SLICE_FINAL)/tpc_slice.odb,FF,$(SLICE)/abstract.sdc,CLOCK_TREE_BUILT=1)
	touch $@

$(SLICE_FINAL_VIEWS): $(SLICE_FINAL)/views.done

floorplan-slice: $(SLICE)/2_floorplan.odb
global-place-slice: $(SLICE)/3_1_global_place.odb
place-slice: $(SLICE)/3_place.odb
cts-slice: $(SLICE)/4_cts.odb
global-route-slice: $(SLICE)/5_1_global_route.odb
route-slice: $(SLICE)/5_route.odb
eco-slice: $(SLICE)/6_eco.odb
final-slice: $(SLICE_FINAL)/tpc_slice.odb $(SLICE_FINAL)/tpc_slice.gds
views-slice: $(SLICE_FINAL)/views.done

# Slice abstract: LEF, and Liberty at each corner in a session of its own,
# timed without the driving cell that the constraints put on the clock port.
SLICE_ABSTRACT_DB := $(SLICE)/3_place.odb
SLICE_VIEWS := $(SLICE_LEF) $(foreach c,ss tt ff,$(call slice_lib,$(c)))

$(SLICE)/abstract.sdc: $(SLICE_SDC) $(SLICE_CONSTRAINTS)
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $(SLICE_SDC) > $@

$(STAMPS)/abstract-slice.sha: FORCE $(SLICE_ABSTRACT_DB) $(SLICE)/abstract.sdc
	$(call stamp,$(SLICE_ABSTRACT_DB) $(SLICE)/abstract.sdc $(SLICE_FLOW_COMMON) $(addprefix flow/tpc_slice/,setup.tcl abstract.tcl),)

$(SLICE)/abstract.done: $(STAMPS)/abstract-slice.sha
	$(call layout,tpc_slice,abstract,$(CURDIR)/$(SLICE_ABSTRACT_DB),SS,$(SLICE)/abstract.sdc)
	$(call layout,tpc_slice,abstract,$(CURDIR)/$(SLICE_ABSTRACT_DB),TT,$(SLICE)/abstract.sdc)
	$(call layout,tpc_slice,abstract,$(CURDIR)/$(SLICE_ABSTRACT_DB),FF,$(SLICE)/abstract.sdc)
	touch $@

$(SLICE_VIEWS): $(SLICE)/abstract.done
abstract-slice: $(SLICE)/abstract.done

# top floorplan with its slices, SRAMs and PLL, and its power grid
# The layout reads the routed slice's views (TOP_SLICE_VIEWS), at every corner.
TOP_LAYOUT_VIEWS := $(TOP_SLICE_LEF) $(foreach c,ss tt ff,$(TOP_SLICE_VIEWS)/tpc_slice_$(c).lib) \
  $(PLL_LEF) $(foreach c,ss tt ff,$(call pll_lib,$(c)))

$(STAMPS)/floorplan-top.sha: FORCE $(SYNTH_TOP) $(TOP_SLICE_VIEWS)/views.done
	$(call stamp,$(SYNTH_TOP) $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_LAYOUT_VIEWS) $(FLOW_COMMON) flow/scan_swap.tcl \
	  $(addprefix flow/tpc_top/,setup.tcl floorplan.tcl pdn.tcl),)

$(TOP)/2_floorplan.odb: $(STAMPS)/floorplan-top.sha
	$(call layout,tpc_top,floorplan,)

$(STAMPS)/global-place-top.sha: FORCE $(TOP)/2_floorplan.odb
	$(call stamp,$(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_LAYOUT_VIEWS) $(FLOW_COMMON) \
	  flow/scan_stitch.tcl flow/checks.tcl $(addprefix flow/tpc_top/,setup.tcl place.tcl),)

$(TOP)/3_1_global_place.odb: $(STAMPS)/global-place-top.sha
	$(call layout,tpc_top,place,$(CURDIR)/$(TOP)/2_floorplan.odb)

$(STAMPS)/place-top.sha: FORCE $(TOP)/3_1_global_place.odb
	$(call stamp,$(TOP)/3_1_global_place.odb $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_LAYOUT_VIEWS) $(FLOW_COMMON) \
	  $(addprefix flow/tpc_top/,setup.tcl detail_place.tcl),)

$(TOP)/3_place.odb: $(STAMPS)/place-top.sha
	$(call layout,tpc_top,detail_place,$(CURDIR)/$(TOP)/3_1_global_place.odb)

floorplan-top: $(TOP)/2_floorplan.odb
global-place-top: $(TOP)/3_1_global_place.odb
place-top: $(TOP)/3_place.odb

.PHONY: synth-slice synth-top floorplan-slice global-place-slice place-slice abstract-slice
.PHONY: cts-slice global-route-slice route-slice eco-slice final-slice views-slice
.PHONY: floorplan-top global-place-top place-top

# ---------------------------------------------------------------------------
# checks

# equivalence of the placed slice with scan to its RTL
$(STAMPS)/equivalence-slice.sha: FORCE $(SLICE)/3_place.odb
	$(call stamp,$(SLICE)/3_place.v $(SLICE_RTL) tools/equiv.sh,TRACKER_ENTRIES=$(TRACKER_ENTRIES))

$(SLICE)/equiv/passed: $(STAMPS)/equivalence-slice.sha
	$(EQUIV) tpc_slice $(SLICE)/3_place.v $(SLICE)/equiv "$(SLICE_RTL)" \
	  "TRACKER_ENTRIES=$(TRACKER_ENTRIES)" "$(call cell_libs,SS) $(SLICE_MACRO_LIBS)" $(SLICE)/synth \
	  clk "rst_n: 0"
	touch $@

equivalence-slice: $(SLICE)/equiv/passed

# The proof must fail on a copy of the placed slice with one XOR2 turned
# into an XNOR2.
equivalence-cases: $(SLICE)/3_place.odb
	@mkdir -p $(SLICE)/cases
	sed '0,/XOR2xp5_ASAP7_75t_R /s//XNOR2xp5_ASAP7_75t_R /' $(SLICE)/3_place.v > $(SLICE)/cases/xnor.v
	! $(EQUIV) tpc_slice $(SLICE)/cases/xnor.v $(SLICE)/cases/equiv "$(SLICE_RTL)" \
	  "TRACKER_ENTRIES=$(TRACKER_ENTRIES)" "$(call cell_libs,SS) $(SLICE_MACRO_LIBS)" $(SLICE)/synth \
	  clk "rst_n: 0"
	@echo "equivalence: failed on the altered netlist as it must"

# floorplan and scan targets of the placed slice
SLICE_LEFS := $(CELL_LEFS) $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
floorplan-check-slice: $(SLICE)/3_place.odb
	CHECK_LEVEL=tpc_slice CHECK_DEF=$(SLICE)/3_place.def CHECK_CHAINS=$(SLICE)/scan_chains.tsv \
	CHECK_LEFS="$(SLICE_LEFS)" CHECK_SETUP=flow/tpc_slice/setup.tcl \
	openroad -no_init -no_splash -exit -threads 1 tests/floorplan_check.tcl

# The flow checks must fail on the placed slice under constraints that name
# missing objects and leave ports untimed, and under the committed
# constraints without the bound on scan_in.
flow-check-cases: $(SLICE)/3_1_global_place.odb
	@mkdir -p $(SLICE)/cases
	! BUILD_DIR=$(CURDIR)/$(SLICE)/cases SDC=tests/cases/floorplan_bad_constraints.sdc \
	  START_DB=$(CURDIR)/$(SLICE)/3_1_global_place.odb CORNER=SS \
	  $(LAYOUT) flow/tpc_slice/check.tcl > $(SLICE)/cases/flow_checks.log 2>&1
	grep -q 'FAIL constraint' $(SLICE)/cases/flow_checks.log
	grep -q 'FAIL timing' $(SLICE)/cases/flow_checks.log
	grep -v 'set_max_delay.*-from \[get_ports scan_in' $(SLICE_SDC) > $(SLICE)/cases/scan_unbounded.sdc
	! BUILD_DIR=$(CURDIR)/$(SLICE)/cases SDC=$(SLICE)/cases/scan_unbounded.sdc \
	  START_DB=$(CURDIR)/$(SLICE)/3_1_global_place.odb CORNER=SS \
	  $(LAYOUT) flow/tpc_slice/check.tcl > $(SLICE)/cases/scan_unbounded.log 2>&1
	grep -q 'FAIL timing: unconstrained endpoint .*/SI' $(SLICE)/cases/scan_unbounded.log
	@echo "flow checks: failed on the faulty constraints and on scan inputs without their bound as they must"

# The check must fail on a slice with a turned SRAM, a stray pin and a cut
# chain, and name each fault.
floorplan-check-cases: $(SLICE)/3_place.odb
	@mkdir -p $(SLICE)/cases
	CHECK_DEF=$(SLICE)/3_place.def CHECK_CHAINS=$(SLICE)/scan_chains.tsv CHECK_LEFS="$(SLICE_LEFS)" \
	CASE_DEF=$(SLICE)/cases/floorplan_faults.def \
	openroad -no_init -no_splash -exit -threads 1 tests/cases/floorplan_faults.tcl
	! CHECK_LEVEL=tpc_slice CHECK_DEF=$(SLICE)/cases/floorplan_faults.def CHECK_CHAINS=$(SLICE)/scan_chains.tsv \
	  CHECK_LEFS="$(SLICE_LEFS)" CHECK_SETUP=flow/tpc_slice/setup.tcl \
	  openroad -no_init -no_splash -exit -threads 1 tests/floorplan_check.tcl > $(SLICE)/cases/floorplan_faults.log
	grep -q 'FAIL macro reorder bank on the west edge' $(SLICE)/cases/floorplan_faults.log
	grep -q 'FAIL pins layer 0' $(SLICE)/cases/floorplan_faults.log
	grep -q 'FAIL chain 3 stitched' $(SLICE)/cases/floorplan_faults.log
	@echo "floorplan check: failed on the faulty slice as it must"

TOP_LEFS := $(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(SLICE_LEF) $(PLL_LEF)
floorplan-check-top: $(TOP)/3_place.odb
	CHECK_LEVEL=tpc_top CHECK_DEF=$(TOP)/3_place.def CHECK_CHAINS=$(TOP)/scan_chains.tsv \
	CHECK_LEFS="$(TOP_LEFS)" CHECK_SETUP=flow/tpc_top/setup.tcl \
	openroad -no_init -no_splash -exit -threads 1 tests/floorplan_check.tcl

.PHONY: equivalence-slice equivalence-cases flow-check-cases floorplan-check-slice floorplan-check-top floorplan-check-cases

# pictures of the placed levels
picture-slice: $(SLICE)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(SLICE)/3_place.def \
	PICTURE_PNG=$(SLICE)/tpc_slice.png PICTURE_WIDTH=900 openroad -no_init -no_splash -exit flow/picture.tcl

picture-top: $(TOP)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/3_place.def \
	PICTURE_PNG=$(TOP)/tpc_top.png PICTURE_WIDTH=1200 openroad -no_init -no_splash -exit flow/picture.tcl

picture-slice-final: $(SLICE_FINAL)/tpc_slice.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(SLICE_FINAL)/tpc_slice.def \
	PICTURE_PNG=$(SLICE_FINAL)/tpc_slice.png PICTURE_WIDTH=900 openroad -no_init -no_splash -exit flow/picture.tcl

.PHONY: picture-slice picture-top picture-slice-final

# ---------------------------------------------------------------------------
# continuous integration

# The slice through placement, with the top's netlist for its early
# constraint check
CI_SLICE := $(SLICE)/ci
ci-place-slice: $(SLICE)/3_place.odb $(SYNTH_TOP)
	@mkdir -p $(CI_SLICE)
	cp $(SLICE)/3_place.def $(CI_SLICE)/2_place.def
	cp $(SLICE)/3_place.v $(CI_SLICE)/2_place.v

ci-equivalence-slice: equivalence-slice
ci-floorplan-check: floorplan-check-slice floorplan-check-cases flow-check-cases

pll-check: check-pll

ci:
	bash tests/ci.sh

.PHONY: ci ci-place-slice ci-equivalence-slice ci-floorplan-check pll-check

# ---------------------------------------------------------------------------
# hand-off and sign-off

# hand-off views of both levels, gathered in one folder
HANDOFF := $(BUILD)/handoff
views: views-slice views-top gds-top
	@mkdir -p $(HANDOFF)
	cp $(SLICE_FINAL)/tpc_slice.gds $(SLICE_FINAL)/tpc_slice.lef $(SLICE_FINAL)/tpc_slice.v \
	  $(SLICE_FINAL)/tpc_slice.spef $(foreach c,ss tt ff,$(SLICE_FINAL)/tpc_slice_$(c).lib) $(HANDOFF)/
	cp $(TOP_FINAL)/tpc_top.gds $(TOP_FINAL)/tpc_top.lef $(TOP_FINAL)/tpc_top.v \
	  $(TOP_FINAL)/tpc_top.spef $(foreach c,ss tt ff,$(TOP_FINAL)/tpc_top_$(c).lib) $(HANDOFF)/
	cp $(CONSTRAINTS) $(HANDOFF)/
	$(MAKE) --no-print-directory top-liberty-arcs
	@echo "views: hand-off views in $(HANDOFF), with the arcs of the top's Liberty"

# Every level from a clean checkout to GDS, the sign-off command at each level,
# the slice first since the top's levels check reads its run, then the
# project's own checks. Each step runs even when an earlier one fails.
signoff: final-slice views-slice gds-top views-top
	@status=0; \
	signoff run signoff/tpc_slice.toml -j $(THREADS) || status=1; \
	signoff run signoff/tpc_top.toml -j $(THREADS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The top's timing audit (sdc, exceptions, clocks, constrained) takes nearly
# four hours, with one timer session for each mode side by side, which needs
# THREADS of 2 or more (run 051). A quicker run leaves it out: every other
# check of the top, with its own output folder, and the project's own checks.
# (make joins continued lines with a space, which --only refuses, so the
# list is built from words)
empty :=
space := $(empty) $(empty)
comma := ,
TOP_SESSION_CHECKS := $(subst $(space),$(comma),lock design bench coverage mutants gatesim size equiv rtl \
  structure crossings frozen placement macros grid routing antenna power ir drc lvs corners parasitics \
  electrical slack rebuilt levels goals faults record)
TOP_SESSION_OUT := $(BUILD)/signoff-top-session
signoff-session: final-slice views-slice gds-top views-top
	@status=0; \
	signoff run signoff/tpc_slice.toml -j $(THREADS) || status=1; \
	signoff run signoff/tpc_top.toml --only $(TOP_SESSION_CHECKS) -j $(THREADS) --out $(TOP_SESSION_OUT) || status=1; \
	$(MAKE) own-checks TOP_SIGNOFF_OUT=$(TOP_SESSION_OUT) || status=1; \
	exit $$status

.PHONY: views signoff signoff-session
