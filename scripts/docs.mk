# Tables that the documents take from the build

# ---------------------------------------------------------------------------
# cells and registers of the top's units, from the synthesis records

UNIT_SIZE_LEFS = $(CELL_LEFS) $(foreach m,$(TOP_MACROS) $(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
  $(SLICE_LEF) $(PLL_LEF)
unit_sizes = python3 scripts/unit_sizes.py $(addprefix --lef ,$(UNIT_SIZE_LEFS))
UNIT_SIZE_CASES := $(BUILD)/checks/cases/unit_sizes

# Print the table and write it into the specification's Sizes section. It
# reads the synthesis already in the build and never starts one.
unit-sizes:
	$(unit_sizes) --top $(TOP)/synth --slice $(SLICE)/synth --doc doc/specification.rst

# The count must fail on a register record that lacks one register, and on
# results that give one cell more than the netlist holds.
unit-sizes-cases:
	@rm -rf $(UNIT_SIZE_CASES) && mkdir -p $(UNIT_SIZE_CASES)/record $(UNIT_SIZE_CASES)/results
	for case in record results; do \
	  ln -s $(CURDIR)/$(TOP)/synth/tpc_top.v $(UNIT_SIZE_CASES)/$$case/tpc_top.v; \
	  cp $(TOP)/synth/results.txt $(TOP)/synth/registers.tsv $(UNIT_SIZE_CASES)/$$case/; \
	done
	grep -v -F 'u_datapath.u_staging.fetched[1]' $(TOP)/synth/registers.tsv > $(UNIT_SIZE_CASES)/record/registers.tsv
	awk '$$1 == "cells" { $$2 += 1 } { print }' $(TOP)/synth/results.txt > $(UNIT_SIZE_CASES)/results/results.txt
	! $(unit_sizes) --top $(UNIT_SIZE_CASES)/record --slice $(SLICE)/synth > $(UNIT_SIZE_CASES)/record.log
	grep -q -F 'FAIL register u_datapath.u_staging.fetched[1]$$_SDFF_PP0_ is not in the register record' $(UNIT_SIZE_CASES)/record.log
	! $(unit_sizes) --top $(UNIT_SIZE_CASES)/results --slice $(SLICE)/synth > $(UNIT_SIZE_CASES)/results.log
	grep -q 'FAIL cells: [0-9]* standard cells and [0-9]* macros counted, [0-9]* in the results' $(UNIT_SIZE_CASES)/results.log
	@echo "unit sizes: failed on the short register record and the padded results as they must"

.PHONY: unit-sizes unit-sizes-cases
