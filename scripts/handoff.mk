# Hand-off figures of the core clock output

HANDOFF_FIGURES := $(BUILD)/handoff
HANDOFF_CASES := $(HANDOFF_FIGURES)/cases
HANDOFF_TOP := $(BUILD)/tpc_top/final
HANDOFF_SLICE := $(BUILD)/tpc_slice/final

# ---------------------------------------------------------------------------
# insertion from core_clk_out to the AXI and layer port registers

# Flat timing of both routed levels, one corner a session. The layout has one
# extraction, which every corner reads. CLOCK_INSERTION_TOP_SPEF and
# CLOCK_INSERTION_SLICE_SPEF can name each corner's own, with {corner} for SS,
# TT or FF.
CLOCK_INSERTION_TOP_SPEF ?= $(HANDOFF_TOP)/tpc_top.spef
CLOCK_INSERTION_SLICE_SPEF ?= $(HANDOFF_SLICE)/tpc_slice.spef
clock_insertion = python3 scripts/clock_insertion.py --platform $(PLATFORM_DIR) --pll-views $(PLL_VIEW_DIR) \
  --top-netlist $(HANDOFF_TOP)/tpc_top.v --slice-netlist $(HANDOFF_SLICE)/tpc_slice.v \
  --slice-spef $(CLOCK_INSERTION_SLICE_SPEF) --sdc constraints/tpc_top.func.sdc \
  --label $(BUILD) --threads $(THREADS)

# Both levels must have finished their views. The targets name no file of
# the layout as a prerequisite, since make would then rebuild its stages.
define layout_final
	@for done in $(HANDOFF_TOP)/views.done $(HANDOFF_SLICE)/views.done; do \
	  [ -f $$done ] || { echo "hand-off figures: FAIL $$done missing, the layout is not final"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_FIGURES)
endef

clock-insertion:
	$(layout_final)
	$(clock_insertion) --top-spef $(CLOCK_INSERTION_TOP_SPEF) --build $(HANDOFF_FIGURES)/clock_insertion \
	  --out $(HANDOFF_FIGURES)/clock_insertion.csv

# ---------------------------------------------------------------------------
# arcs of the top's Liberty at each corner

top-liberty-arcs:
	$(layout_final)
	python3 scripts/liberty_arcs.py --lib SS=$(HANDOFF_TOP)/tpc_top_ss.lib --lib TT=$(HANDOFF_TOP)/tpc_top_tt.lib \
	  --lib FF=$(HANDOFF_TOP)/tpc_top_ff.lib --netlist $(HANDOFF_TOP)/tpc_top.v --build $(BUILD) \
	  --out $(HANDOFF_FIGURES)/tpc_top_arcs.txt

# ---------------------------------------------------------------------------
# bad inputs

# The insertion must fail on a corner without its extraction and on a clock
# output that the netlist lacks, and the arcs on a netlist with a port that
# the Liberty lacks.
handoff-cases:
	@mkdir -p $(HANDOFF_CASES)
	! $(clock_insertion) --top-spef $(HANDOFF_CASES)/tpc_top_{corner}.spef --build $(HANDOFF_CASES)/no_spef \
	  --out $(HANDOFF_CASES)/no_spef.csv > $(HANDOFF_CASES)/no_spef.log
	grep -q 'insertion: FAIL missing input .*tpc_top_SS.spef' $(HANDOFF_CASES)/no_spef.log
	! $(clock_insertion) --top-spef $(CLOCK_INSERTION_TOP_SPEF) --corners FF --clock-out core_clk_spare \
	  --build $(HANDOFF_CASES)/no_port --out $(HANDOFF_CASES)/no_port.csv > $(HANDOFF_CASES)/no_port.log
	grep -q 'no pin or port core_clk_spare' $(HANDOFF_CASES)/no_port/FF.log
	sed 's/^\( *\)output core_clk_out;/&\n\1output core_clk_spare;/' $(HANDOFF_TOP)/tpc_top.v > $(HANDOFF_CASES)/spare_port.v
	! python3 scripts/liberty_arcs.py --lib SS=$(HANDOFF_TOP)/tpc_top_ss.lib --netlist $(HANDOFF_CASES)/spare_port.v \
	  --out $(HANDOFF_CASES)/spare_port.txt > $(HANDOFF_CASES)/spare_port.log
	grep -q 'arcs: FAIL SS: 1 netlist ports without a pin: core_clk_spare' $(HANDOFF_CASES)/spare_port.log
	@echo "hand-off figures: failed on the missing extraction, the missing clock output and the spare port as they must"

.PHONY: clock-insertion top-liberty-arcs handoff-cases
