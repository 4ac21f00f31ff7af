# Hand-off figures of the core clock output and the slice ports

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
# slack through the slice pins in flat timing, beside the slice's budgets

# Setup at SS and hold at FF, each in a session of its own, on the layout's
# one extraction. The top's datapath does not read the slices' req_kind, so
# synthesis left that output without a load and it has no path.
SLICE_PORT_SLACK_TOP_SPEF ?= $(HANDOFF_TOP)/tpc_top.spef
SLICE_PORT_SLACK_SLICE_SPEF ?= $(HANDOFF_SLICE)/tpc_slice.spef
slice_port_slack = python3 scripts/slice_port_slack.py --platform $(PLATFORM_DIR) --pll-views $(PLL_VIEW_DIR) \
  --top-netlist $(HANDOFF_TOP)/tpc_top.v --slice-netlist $(HANDOFF_SLICE)/tpc_slice.v \
  --top-sdc constraints/tpc_top.func.sdc --slice-config signoff/tpc_slice.toml --unloaded req_kind \
  --label $(BUILD) --threads $(THREADS)

slice-port-slack:
	$(layout_final)
	$(slice_port_slack) --top-spef $(SLICE_PORT_SLACK_TOP_SPEF) --slice-spef $(SLICE_PORT_SLACK_SLICE_SPEF) \
	  --slice-sdc constraints/tpc_slice.func.sdc --build $(HANDOFF_FIGURES)/slice_port_slack \
	  --out $(HANDOFF_FIGURES)/slice_port_slack.csv

# ---------------------------------------------------------------------------
# bad inputs

# The insertion must fail on a corner without its extraction and on a clock
# output that the netlist lacks, and the arcs on a netlist with a port that
# the Liberty lacks. The slice port slack must fail on a missing slice
# extraction, on budgets that name a port the slice lacks, and at SS on
# req_kind once it is no longer listed as unread in the top.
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
	! $(slice_port_slack) --top-spef $(SLICE_PORT_SLACK_TOP_SPEF) --slice-spef $(HANDOFF_CASES)/tpc_slice.spef \
	  --build $(HANDOFF_CASES)/no_slice_spef --out $(HANDOFF_CASES)/no_slice_spef.csv > $(HANDOFF_CASES)/no_slice_spef.log
	grep -q 'slack: FAIL missing input .*/cases/tpc_slice.spef' $(HANDOFF_CASES)/no_slice_spef.log
	sed 's/ sleep_req}/ sleep_request}/' constraints/tpc_slice.func.sdc > $(HANDOFF_CASES)/renamed_port.sdc
	! cmp -s constraints/tpc_slice.func.sdc $(HANDOFF_CASES)/renamed_port.sdc
	! $(slice_port_slack) --top-spef $(SLICE_PORT_SLACK_TOP_SPEF) --slice-spef $(SLICE_PORT_SLACK_SLICE_SPEF) \
	  --slice-sdc $(HANDOFF_CASES)/renamed_port.sdc --build $(HANDOFF_CASES)/renamed_port \
	  --out $(HANDOFF_CASES)/renamed_port.csv > $(HANDOFF_CASES)/renamed_port.log
	grep -q 'slack: FAIL .*renamed_port.sdc:[0-9]*: the budget names sleep_request, which no input port of tpc_slice matches' \
	  $(HANDOFF_CASES)/renamed_port.log
	! $(slice_port_slack) --top-spef $(SLICE_PORT_SLACK_TOP_SPEF) --slice-spef $(SLICE_PORT_SLACK_SLICE_SPEF) \
	  --checks setup --unloaded --build $(HANDOFF_CASES)/req_kind --out $(HANDOFF_CASES)/req_kind.csv \
	  > $(HANDOFF_CASES)/req_kind.log
	grep -q 'slack: no setup path through u_slice3/req_kind (0 loads beyond the pin)' $(HANDOFF_CASES)/req_kind.log
	grep -q 'slack: FAIL 4 pins without a path where their budget expects one' $(HANDOFF_CASES)/req_kind.log
	@echo "hand-off figures: failed on the missing extractions, the missing clock output, the spare port," \
	  "the renamed slice port and the unread req_kind as they must"

.PHONY: clock-insertion top-liberty-arcs slice-port-slack handoff-cases
