RUMUR ?= rumur
CC ?= gcc
THREADS ?= 2
LIMIT ?= 300
BUILD ?= ../build/model
CFLAGS = -O2 -mcx16 -std=c11

MODELS = link_protocol buffer_pipeline
RUNS = $(MODELS) buffer_pipeline_w0

.PHONY: all models mutants clean

all: models mutants

models: $(RUNS:%=$(BUILD)/%.pass)

# MODEL RUNS
# A run passes only if the verifier exits 0 and reports no error in time.
$(BUILD)/%.pass: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states, ' $(BUILD)/$*.log | tail -1
	touch $@

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

# The pipeline runs again with W = 0, where the window stays in the
# scanned row and the upper bin is never held back.
$(BUILD)/buffer_pipeline_w0.m: buffer_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/WINDOW: 1;/WINDOW: 0;/' -e 's/SEARCH_BINS: 5;/SEARCH_BINS: 6;/' \
	  -e '/^cover "scan holds an upper bin back"/,+1d' $< > $@
	if grep -q 'WINDOW: 1;' $@; then echo "W = 0 copy not made"; exit 1; fi

# BROKEN COPIES
# Each line of mutants.txt breaks one rule of the plan. The copy must fail
# with the message given, so every property is seen to catch its fault.
mutants: mutants.txt $(MODELS:%=%.m)
	mkdir -p $(BUILD)/mutants
	while IFS='|' read -r name model edit message; do \
	  dir=$(BUILD)/mutants; \
	  sed "$$edit" $$model.m > $$dir/$$name.m; \
	  if cmp -s $$model.m $$dir/$$name.m; then echo "$$name: edit matched nothing"; exit 1; fi; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$dir/$$name.c $$dir/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$dir/$$name $$dir/$$name.c -lpthread || exit 1; \
	  if timeout $(LIMIT) $$dir/$$name > $$dir/$$name.log 2>&1; then \
	    echo "$$name: passed, a failure was expected"; exit 1; \
	  fi; \
	  if grep -q "$$message" $$dir/$$name.log; then \
	    echo "$$name: fails with \"$$message\""; \
	  else \
	    echo "$$name: failed without \"$$message\""; tail -5 $$dir/$$name.log; exit 1; \
	  fi; \
	done < mutants.txt

clean:
	rm -rf $(BUILD)
