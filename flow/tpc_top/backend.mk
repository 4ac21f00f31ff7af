# Top back end: clock tree to GDS

# The make file includes this fragment before it names its build folders,
# so the targets below name their own.
TOP_BUILD := $(BUILD)/tpc_top
TOP_FINAL := $(TOP_BUILD)/final
TOP_STAGE_COMMON = $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_LAYOUT_VIEWS) $(FLOW_COMMON) flow/tpc_top/setup.tcl

# The top's layout is built on the routed slice's views, so the slice is
# routed first, and a change of its views starts the top again from its
# floorplan. Synthesis of the top reads the placed slice's abstract.
TOP_SLICE_VIEWS := $(BUILD)/tpc_slice/final
override SLICE_VIEW_DIR := $(CURDIR)/$(TOP_SLICE_VIEWS)
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/tpc_slice.lef
TOP_MACRO_LEFS = $(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(TOP_SLICE_LEF) $(PLL_LEF)

$(STAMPS)/slice-views-top.sha: FORCE $(TOP_SLICE_VIEWS)/views.done
	$(call stamp,$(TOP_SLICE_LEF) $(foreach c,ss tt ff,$(TOP_SLICE_VIEWS)/tpc_slice_$(c).lib),$(TOP_SLICE_VIEWS))

$(TOP_BUILD)/2_floorplan.odb: $(STAMPS)/slice-views-top.sha

SLICE_FINAL := $(BUILD)/tpc_slice/final
SLICE_GDS := $(SLICE_FINAL)/tpc_slice.gds
PLL_GDS := $(PLL_BUILD)/tpc_pll.gds

# Stages that repair setup and hold load SS and FF together.
$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_2_shift_hold.odb $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_4_eco_shift.odb $(TOP_BUILD)/5_5_eco_modes.odb $(TOP_FINAL)/tpc_top.def: private export CORNERS = SS FF

# clock tree, timing repair at SS and FF
$(STAMPS)/cts-top.sha: FORCE $(TOP_BUILD)/3_place.odb
	$(call stamp,$(TOP_BUILD)/3_place.odb $(TOP_STAGE_COMMON) flow/tpc_top/cts.tcl flow/tpc_top/repair.tcl flow/tpc_top/input_hold.tcl,)

$(TOP_BUILD)/4_cts.odb: $(STAMPS)/cts-top.sha
	$(call layout,tpc_top,cts,$(CURDIR)/$(TOP_BUILD)/3_place.odb)

# hold cells on the paths between the core and fabric trees in shift mode,
# timed under the shift constraints alone at SS and FF
TOP_SHIFT_SDC := constraints/tpc_top.shift.sdc
$(STAMPS)/shift-hold-top.sha: FORCE $(TOP_BUILD)/4_cts.odb
	$(call stamp,$(TOP_BUILD)/4_cts.odb $(TOP_STAGE_COMMON) $(TOP_SHIFT_SDC) flow/tpc_top/shift_hold.tcl flow/tpc_top/hold_cells.tcl,)

$(TOP_BUILD)/4_2_shift_hold.odb: $(STAMPS)/shift-hold-top.sha
	$(call layout,tpc_top,shift_hold,$(CURDIR)/$(TOP_BUILD)/4_cts.odb,,$(TOP_SHIFT_SDC))

# global route, judged before the detailed route
$(STAMPS)/global-route-top.sha: FORCE $(TOP_BUILD)/4_2_shift_hold.odb
	$(call stamp,$(TOP_BUILD)/4_2_shift_hold.odb $(TOP_STAGE_COMMON) flow/tpc_top/global_route.tcl,)

$(TOP_BUILD)/5_1_grt.odb: $(STAMPS)/global-route-top.sha
	$(call layout,tpc_top,global_route,$(CURDIR)/$(TOP_BUILD)/4_2_shift_hold.odb)

# detailed route and antennas
$(STAMPS)/route-top.sha: FORCE $(TOP_BUILD)/5_1_grt.odb
	$(call stamp,$(TOP_BUILD)/5_1_grt.odb $(TOP_STAGE_COMMON) flow/tpc_top/route.tcl,)

$(TOP_BUILD)/5_2_route.odb: $(STAMPS)/route-top.sha
	$(call layout,tpc_top,route,$(CURDIR)/$(TOP_BUILD)/5_1_grt.odb)

# last timing fixes on the routed database: functional mode, then hold in
# shift mode under the shift constraints alone, then hold under both modes
$(STAMPS)/eco-top.sha: FORCE $(TOP_BUILD)/5_2_route.odb
	$(call stamp,$(TOP_BUILD)/5_2_route.odb $(TOP_STAGE_COMMON) $(TOP_SHIFT_SDC) \
	  $(addprefix flow/tpc_top/,eco.tcl eco_common.tcl eco_shift.tcl eco_modes.tcl hold_cells.tcl input_hold.tcl repair.tcl),)

$(TOP_BUILD)/5_5_eco_modes.odb: $(STAMPS)/eco-top.sha
	$(call layout,tpc_top,eco,$(CURDIR)/$(TOP_BUILD)/5_2_route.odb)
	$(call layout,tpc_top,eco_shift,$(CURDIR)/$(TOP_BUILD)/5_3_eco.odb,,$(TOP_SHIFT_SDC))
	$(call layout,tpc_top,eco_modes,$(CURDIR)/$(TOP_BUILD)/5_4_eco_shift.odb,,,SHIFT_SDC=$(TOP_SHIFT_SDC))

# fill, final database, DEF and netlist
$(STAMPS)/final-top.sha: FORCE $(TOP_BUILD)/5_5_eco_modes.odb
	$(call stamp,$(TOP_BUILD)/5_5_eco_modes.odb $(TOP_STAGE_COMMON) flow/tpc_top/final.tcl,)

$(TOP_FINAL)/tpc_top.def: $(STAMPS)/final-top.sha
	$(call layout,tpc_top,final,$(CURDIR)/$(TOP_BUILD)/5_5_eco_modes.odb)

# GDS of the top with the slices, SRAMs and PLL merged in
$(TOP_FINAL)/tpc_top.gds: $(TOP_FINAL)/tpc_top.def flow/tpc_top/merge_gds.py $(PLL_GDS) $(SLICE_GDS)
	$(PLL_KLAYOUT_PYTHON) flow/tpc_top/merge_gds.py --def $< --output $@ \
	  --lefs $(TOP_MACRO_LEFS) \
	  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PLL_GDS) $(SLICE_GDS) \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt

$(PLL_GDS): views/pll/tpc_pll.lef flow/pll/make_pll_gds.py
	$(MAKE) pll-gds

# The top's own hand-off views, each corner in a session of its own and
# timed without the driving cell that the constraints put on every input,
# which the timing model would count into each arc.
$(TOP_BUILD)/abstract.sdc: $(TOP_SDC) $(TOP_CONSTRAINTS)
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $(TOP_SDC) > $@

$(TOP_FINAL)/views.done: $(TOP_FINAL)/tpc_top.def flow/tpc_top/views.tcl $(TOP_BUILD)/abstract.sdc
	$(call layout,tpc_top,views,$(CURDIR)/$(TOP_FINAL)/tpc_top.odb,SS,$(TOP_BUILD)/abstract.sdc)
	$(call layout,tpc_top,views,$(CURDIR)/$(TOP_FINAL)/tpc_top.odb,TT,$(TOP_BUILD)/abstract.sdc)
	$(call layout,tpc_top,views,$(CURDIR)/$(TOP_FINAL)/tpc_top.odb,FF,$(TOP_BUILD)/abstract.sdc)
	touch $@

cts-top: $(TOP_BUILD)/4_cts.odb
shift-hold-top: $(TOP_BUILD)/4_2_shift_hold.odb
global-route-top: $(TOP_BUILD)/5_1_grt.odb
route-top: $(TOP_BUILD)/5_2_route.odb
eco-top: $(TOP_BUILD)/5_5_eco_modes.odb
final-top: $(TOP_FINAL)/tpc_top.def
gds-top: $(TOP_FINAL)/tpc_top.gds
views-top: $(TOP_FINAL)/views.done

# pictures of a stage's DEF (STAGE=4_cts, 5_2_route, final/tpc_top)
STAGE ?= final/tpc_top
TOP_PICTURE_WIDTH ?= 640
picture-top-stage:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_MACRO_LEFS)" PICTURE_DEF=$(TOP_BUILD)/$(STAGE).def \
	PICTURE_PNG=$(TOP_BUILD)/$(subst /,_,$(STAGE)).png PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) openroad -no_init -no_splash -exit flow/picture.tcl

# The pin track check must fail on the floorplan with the PLL one row up.
pin-tracks-case-top: $(TOP_BUILD)/2_floorplan.odb
	CASE_LEFS="$(TOP_MACRO_LEFS)" CASE_DEF=$(TOP_BUILD)/2_floorplan.def \
	openroad -no_init -no_splash -exit -threads 1 flow/tpc_top/pin_tracks_case.tcl

.PHONY: cts-top shift-hold-top global-route-top route-top eco-top final-top gds-top views-top picture-top-stage pin-tracks-case-top
