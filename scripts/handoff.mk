# Hand-off figures of the core clock output

HANDOFF_FIGURES := $(BUILD)/handoff
HANDOFF_TOP := $(BUILD)/tpc_top/final
HANDOFF_SLICE := $(BUILD)/tpc_slice/final

# Both levels must have finished their views. The targets name no file of
# the layout as a prerequisite, since make would then rebuild its stages.
define layout_final
	@for done in $(HANDOFF_TOP)/views.done $(HANDOFF_SLICE)/views.done; do \
	  [ -f $$done ] || { echo "hand-off figures: FAIL $$done missing, the layout is not final"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_FIGURES)
endef

# ---------------------------------------------------------------------------
# arcs of the top's Liberty at each corner

top-liberty-arcs:
	$(layout_final)
	python3 scripts/liberty_arcs.py --lib SS=$(HANDOFF_TOP)/tpc_top_ss.lib --lib TT=$(HANDOFF_TOP)/tpc_top_tt.lib \
	  --lib FF=$(HANDOFF_TOP)/tpc_top_ff.lib --netlist $(HANDOFF_TOP)/tpc_top.v --build $(BUILD) \
	  --out $(HANDOFF_FIGURES)/tpc_top_arcs.txt

.PHONY: top-liberty-arcs
