# Murphi models of the ordering protocol

BUILD := ../build/model
THREADS := 4
RUMUR_FLAGS := --deadlock-detection stuck --colour off
CFLAGS := -std=c11 -O2 -mcx16

# switch fixes off in both models, for example BREAK=CLEAR_STALLED
BREAK :=

MODELS := messages pipeline

# Counterexamples: each names its model, the fixes switched off and the
# property that must fail.
CASES := plan in-flight stalled same-cycle free-at-ending done-by-index \
  allocation enable ending reuse

plan.model := pipeline
plan.off := CLEAR_STALLED CLEAR_SAME_CYCLE FREE_AFTER_DONE DONE_IN_ORDER
plan.expect := a match held in S2 names a live entry

in-flight.model := pipeline
in-flight.off := COMPARE_IN_FLIGHT
in-flight.expect := an update links behind the youngest live update of its stripe

stalled.model := pipeline
stalled.off := CLEAR_STALLED
stalled.expect := a match held in S2 names a live entry

same-cycle.model := pipeline
same-cycle.off := CLEAR_SAME_CYCLE
same-cycle.expect := an update links behind the youngest live update of its stripe

free-at-ending.model := pipeline
free-at-ending.off := FREE_AFTER_DONE
free-at-ending.expect := an entry serves one update at a time

done-by-index.model := pipeline
done-by-index.off := DONE_IN_ORDER
done-by-index.expect := DONE follows the DONE of the earlier update of the stripe

allocation.model := messages
allocation.off := ALLOCATION_WITH_ALLOC
allocation.expect := a data beat's entry is in its data phase

enable.model := messages
enable.off := ENABLE_WITH_FETCH
enable.expect := a parity beat's entry is enabled

ending.model := messages
ending.off := END_AFTER_LAST_RESULT
ending.expect := DONE follows every P'/Q' beat of the entry

reuse.model := messages
reuse.off := FREE_AFTER_DONE
reuse.expect := ALLOC names an entry that the sequencer holds free

.PHONY: all models counterexamples clean $(MODELS) $(CASES)

all: models counterexamples

models: $(MODELS)

counterexamples: $(CASES)

# Check a model, which must pass.
$(MODELS):
	@mkdir -p $(BUILD)
	@echo "model $@: generating the verifier"
	@sed -e '' $(foreach name,$(BREAK),-e 's/^  $(name) : true;/  $(name) : false;/') $@.m > $(BUILD)/$@.m
	@rumur $(RUMUR_FLAGS) --threads $(THREADS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking"
	@if $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; then \
	  grep "states," $(BUILD)/$@.log | sed 's/^[[:space:]]*/model $@: passed, /'; \
	else \
	  { grep -A2 "error trace for" $(BUILD)/$@.log | tail -1; grep "not hit\|violated" $(BUILD)/$@.log; } \
	    | sed 's/^[[:space:]]*/model $@: /'; \
	  echo "model $@: FAILED, trace in $(BUILD)/$@.log"; \
	  exit 1; \
	fi

# Check a counterexample, which must fail on its named property. One thread
# keeps the search breadth first, so the shortest trace is found.
$(CASES):
	@mkdir -p $(BUILD)
	@echo "counterexample $@: $($@.model) without $($@.off)"
	@sed $(foreach name,$($@.off),-e 's/^  $(name) : true;/  $(name) : false;/') $($@.model).m > $(BUILD)/$@.m
	@for name in $($@.off); do \
	  grep -q "^  $$name : false;" $(BUILD)/$@.m || { echo "counterexample $@: $$name is not a switch of $($@.model).m"; exit 1; }; \
	done
	@rumur $(RUMUR_FLAGS) --threads 1 --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@if $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; then \
	  echo "counterexample $@: FAILED, the model passed"; \
	  exit 1; \
	fi
	@if grep -Fq "$($@.expect)" $(BUILD)/$@.log; then \
	  echo "counterexample $@: found \"$($@.expect)\" after $$(grep -o '[0-9]* states,' $(BUILD)/$@.log | tr -d ,)"; \
	else \
	  grep -A2 "error trace for" $(BUILD)/$@.log | tail -1; \
	  echo "counterexample $@: FAILED, another property failed, trace in $(BUILD)/$@.log"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
