# PLL views and placeholder layout

PLL_BUILD ?= build/pll
PLL_PYTHON ?= python3
PLL_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# router and simulator command lines, when the build has not read them
THREADS ?= 4
ifndef LAYOUT
include tools/tools.mk
endif

.PHONY: pll-views pll-gds check-pll

# regenerate the committed LEF and Liberty views
pll-views:
	$(PLL_PYTHON) flow/pll/make_pll_views.py --output views/pll

# The placeholder is rebuilt every time: it takes under a second and is
# never committed.
pll-gds:
	$(PLL_KLAYOUT_PYTHON) flow/pll/make_pll_gds.py --lef views/pll/tpc_pll.lef --output $(PLL_BUILD)/tpc_pll.gds

# views, placeholder, pin access and model, with the wrong inputs that must fail
check-pll:
	PLL_BUILD=$(PLL_BUILD) PYTHON=$(PLL_PYTHON) PYTHON_EXE=$(PLL_KLAYOUT_PYTHON) \
	  LAYOUT="$(LAYOUT)" SIMULATE="$(SIMULATE)" tests/pll/run_checks.sh
