# Protocol models

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SOURCE := $(MODEL_ROOT)/model
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# Each protection is switched off in one variant, which must end in this
# counterexample.
MODEL_VARIANTS := \
  lookup-BYPASS_HELD \
  lookup-BYPASS_FORWARD \
  lookup-BYPASS_REPLACES_TAG \
  lookup-VICTIM_SKIPS_REPLAYS \
  lookup-JOIN_CHECKS_R_REGISTER \
  lookup-ERROR_WAITS_FOR_REPLAYS \
  lookup-ERRORED_READ_SENDS_BACK \
  messages-ERRORED_READ_SENDS_BACK

$(MODEL_BUILD)/lookup-BYPASS_HELD.log: EXPECT = second read of a line while one is outstanding
$(MODEL_BUILD)/lookup-BYPASS_FORWARD.log: EXPECT = second read of a line while one is outstanding
$(MODEL_BUILD)/lookup-BYPASS_REPLACES_TAG.log: EXPECT = index granted twice
$(MODEL_BUILD)/lookup-VICTIM_SKIPS_REPLAYS.log: EXPECT = invariant "waiting line is owed its beats" failed
$(MODEL_BUILD)/lookup-JOIN_CHECKS_R_REGISTER.log: EXPECT = invariant "waiting line is owed its beats" failed
$(MODEL_BUILD)/lookup-ERROR_WAITS_FOR_REPLAYS.log: EXPECT = invariant "waiting line is owed its beats" failed
$(MODEL_BUILD)/lookup-ERRORED_READ_SENDS_BACK.log: EXPECT = second read of a line while one is outstanding
$(MODEL_BUILD)/messages-ERRORED_READ_SENDS_BACK.log: EXPECT = second read of a line while one is outstanding

# One thread for a variant, so that its trace is the shortest and repeatable
CHECK_THREADS = $(MODEL_THREADS)
$(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.c): CHECK_THREADS = 1

.PHONY: model model-clean
.SECONDARY: $(foreach run,messages lookup $(MODEL_VARIANTS),\
  $(MODEL_BUILD)/$(run).m $(MODEL_BUILD)/$(run).c $(MODEL_BUILD)/$(run).bin)

model: $(MODEL_BUILD)/messages.log $(MODEL_BUILD)/lookup.log \
       $(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.log)
	@echo "model: summary"
	@cd $(MODEL_BUILD) && for run in messages lookup $(MODEL_VARIANTS); do \
	  printf '  %-34s %s\n' "$$run" "$$(grep -E 'states, .* rules fired' $$run.log | sed 's/^[[:space:]]*//')"; \
	done
	@echo "model: both models clean, every variant gave its counterexample"

model-clean:
	rm -rf $(MODEL_BUILD)

# copy the models, and flip one constant for each variant
$(MODEL_BUILD)/messages.m: $(MODEL_SOURCE)/tpc_messages.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/lookup.m: $(MODEL_SOURCE)/tpc_lookup.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages-%.m: $(MODEL_SOURCE)/tpc_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  $*: true;/  $*: false;/;t' -e 's/^  $*: false;/  $*: true;/' $< > $@
	@if cmp -s $< $@; then echo "model: no constant $* in $<"; rm -f $@; exit 1; fi

$(MODEL_BUILD)/lookup-%.m: $(MODEL_SOURCE)/tpc_lookup.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  $*: true;/  $*: false;/;t' -e 's/^  $*: false;/  $*: true;/' $< > $@
	@if cmp -s $< $@; then echo "model: no constant $* in $<"; rm -f $@; exit 1; fi

# generate and compile the checker
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_SOURCE)/model.mk
	@command -v $(MODEL_RUMUR) >/dev/null || { echo "model: $(MODEL_RUMUR) not found (Debian package rumur)"; exit 1; }
	@echo "model: generating the checker of $*"
	$(MODEL_RUMUR) --deadlock-detection stuck --threads $(CHECK_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling the checker of $*"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A clean model must end with no error inside the time limit.
$(MODEL_BUILD)/messages.log $(MODEL_BUILD)/lookup.log: $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.run || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED, over $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  grep -v Undefined $@.run | tail -40; echo "model: $* FAILED (exit $$status)"; exit 1; \
	fi
	@grep -E 'cover|states, .* rules fired' $@.run | sed 's/^[[:space:]]*/  /'
	@mv $@.run $@

# A variant must fail with its expected counterexample.
$(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo 'model: checking $*, expecting: $(EXPECT)'
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.run || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(EXPECT)' $@.run \
	   || ! grep -q 'error trace' $@.run; then \
	  grep -v Undefined $@.run | tail -20; \
	  echo "model: $* FAILED, no counterexample (exit $$status)"; exit 1; \
	fi
	@grep -E 'states, .* rules fired' $@.run | sed 's/^[[:space:]]*/  /'
	@mv $@.run $@
