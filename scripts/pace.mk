# Path search pace of the routed top

# layout and extraction of one sign-off run, the commit of its constraints
# and the slice views it was built on
PACE_NAME ?= 048
PACE_LAYOUT ?= $(BUILD)/signoff-top-audit
PACE_COMMIT ?= 647bbf4
PACE_SLICE ?= $(BUILD)/tpc_slice/final
# blocks: every SDC block and exception in turn; exceptions: off and on alone
PACE_STEPS ?= blocks
# mode, constraints (old as committed, new with the crossing bounds of
# scripts/pace_crossings.func.sdc) and whether the tree is built
PACE_SESSIONS ?= func-old-1 func-new-1 func-old-0 shift-old-1

PACE := $(BUILD)/checks/pace/$(PACE_NAME)
PACE_LIBS = $(call cell_libs,SS) $(PACE_SLICE)/tpc_slice_ss.lib $(call pll_lib,ss) $(TOP_MACRO_LIBS) $(SLICE_MACRO_LIBS)
PACE_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(PACE_SLICE)/tpc_slice.lef $(PLL_LEF) \
  $(foreach m,$(TOP_MACROS) $(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# one bit of each interface
PACE_PROBES := axi_in axi_rdata[5] axi_out axi_araddr[9] layer_in layer0_req_row[2] layer_out layer0_rsp_data[2] \
  ahb_in ahb_hwdata[3] ahb_out ahb_hrdata[3] scan_in scan_in[3] scan_out scan_out[3] \
  reset core_rst_n reset fab_rst_n

pace_word = $(word $(2),$(subst -, ,$(1)))

$(PACE)/%.old.sdc:
	@mkdir -p $(@D)
	git show $(PACE_COMMIT):constraints/tpc_top.$*.sdc > $@

# The crossing and reset sections end the functional SDC. They are cut from
# their heading on and the new ones put in their place.
$(PACE)/func.new.sdc: $(PACE)/func.old.sdc scripts/pace_crossings.func.sdc
	grep -q '^# fabric and core crossings$$' $<
	sed '/^# fabric and core crossings$$/,$$d' $< > $@
	cat scripts/pace_crossings.func.sdc >> $@

# shift mode has no exception to replace
$(PACE)/shift.new.sdc: $(PACE)/shift.old.sdc
	cp $< $@

$(PACE)/%.tsv: scripts/search_pace.tcl $(PACE)/func.old.sdc $(PACE)/func.new.sdc $(PACE)/shift.old.sdc $(PACE)/shift.new.sdc
	PACE_LAYOUT=$(PACE_NAME) PACE_MODE=$(call pace_word,$*,1) PACE_CONSTRAINTS=$(call pace_word,$*,2) \
	PACE_TREE=$(call pace_word,$*,3) PACE_STEPS=$(PACE_STEPS) \
	PACE_SDC=$(PACE)/$(call pace_word,$*,1).$(call pace_word,$*,2).sdc \
	PACE_LIBS="$(PACE_LIBS)" PACE_LEFS="$(PACE_LEFS)" \
	PACE_DEF=$(PACE_LAYOUT)/layout/final.def PACE_SPEF=$(PACE_LAYOUT)/parasitics/SS.spef \
	PACE_PROBES='$(PACE_PROBES)' PACE_TABLE=$@.new PACE_PATHS=$(PACE)/$*.paths \
	  openroad -no_init -no_splash -threads 1 -exit scripts/search_pace.tcl 2>&1 | tee $(PACE)/$*.log
	grep -q '^pace: done' $(PACE)/$*.log
	mv $@.new $@

# Every session on one thread, as the audit times, up to four at once with
# make -j 4. The table gives the seconds of each search; the summary the
# mean over the input probes, since a search to one output takes no
# measurable time.
search-pace: $(foreach session,$(PACE_SESSIONS),$(PACE)/$(session).tsv)
	{ head -1 $<; for table in $^; do tail -n +2 $$table; done; } > $(PACE)/table.tsv
	awk -F'\t' 'NR > 1 && $$8 == "-from" { key = $$2 " " $$3 " tree " $$4 "\t" $$5; if (!(key in sum)) order[++n] = key; \
	  sum[key] += $$10; count[key]++ } END { for (i = 1; i <= n; i++) \
	  printf "pace: %-60s %6.2f s a bit from an input (%d bits)\n", order[i], sum[order[i]] / count[order[i]], count[order[i]] }' \
	  $(PACE)/table.tsv | tee $(PACE)/summary.txt
	$(if $(filter func-old-1,$(PACE_SESSIONS)),$(if $(filter func-new-1,$(PACE_SESSIONS)),$(MAKE) pace-compare))

# Both functional SDCs must give the same crossing paths, with the same
# kind and slack, and the same worst slack at every endpoint.
PACE_OTHER ?= new
pace-compare:
	sort $(PACE)/func-old-1.paths > $(PACE)/func.old.sorted
	sort $(PACE)/func-$(PACE_OTHER)-1.paths > $(PACE)/func.$(PACE_OTHER).sorted
	if diff -q $(PACE)/func.old.sorted $(PACE)/func.$(PACE_OTHER).sorted > /dev/null; then \
	  echo "pace: func paths equal under the old and $(PACE_OTHER) SDCs, $$(grep -c '^crossing' $(PACE)/func.old.sorted) crossing paths and $$(grep -c '^endpoint' $(PACE)/func.old.sorted) endpoints"; \
	else \
	  diff $(PACE)/func.old.sorted $(PACE)/func.$(PACE_OTHER).sorted | head -20; \
	  echo "pace: FAIL func paths differ between the old and $(PACE_OTHER) SDCs"; exit 1; \
	fi

# The comparison must fail on new crossing bounds that leave out the PLL's
# cfg_clk, whose lock reaches the core reset stages.
$(PACE)/func.short.sdc: $(PACE)/func.new.sdc
	sed 's| u_pll/cfg_clk}]|}]|' $< > $@
	! cmp -s $< $@

$(PACE)/func-short-1.tsv: $(PACE)/func.short.sdc

search-pace-case: $(PACE)/func-old-1.tsv
	$(MAKE) PACE_STEPS=exceptions $(PACE)/func-short-1.tsv
	! $(MAKE) pace-compare PACE_OTHER=short > $(PACE)/case.log 2>&1
	grep -q 'FAIL func paths differ' $(PACE)/case.log
	@echo "pace: the comparison failed on the bounds without cfg_clk as it must"

.PHONY: search-pace search-pace-case pace-compare
