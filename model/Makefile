# Pipeline model checks

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
CFLAGS ?= -O2 -mcx16

MODEL := lane_pipeline
FAULTS := 1 2 3 4

.PHONY: all check faults rumur clean

all: check faults

# Install the checker from the Debian package when it is missing
rumur:
	@command -v rumur >/dev/null || apt-get install -y rumur
	@command -v rumur >/dev/null || { echo "FAIL rumur is not installed"; exit 1; }

$(BUILD):
	mkdir -p $@

# Build a verifier from one model source
$(BUILD)/%: $(BUILD)/%.m | rumur
	rumur --threads $(THREADS) --output $@.c $<
	cc $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/$(MODEL).m: $(MODEL).m | $(BUILD)
	cp $< $@

# Inject each fault by its constant, and refuse a source that lacks it
$(BUILD)/$(MODEL)_fault%.m: $(MODEL).m | $(BUILD)
	grep -q '^  FAULT: 0;$$' $<
	sed 's/^  FAULT: 0;$$/  FAULT: $*;/' $< > $@

# Run the model and fail on an error or the time limit
check: $(BUILD)/$(MODEL)
	@echo "RUN $(MODEL)"
	@timeout $(TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	grep -A4 '^State Space Explored' $<.log; \
	if [ $$status -eq 124 ]; then echo "FAIL $(MODEL) ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  grep -A3 'error trace for' $<.log; echo "FAIL $(MODEL), see $<.log"; exit 1; fi; \
	echo "PASS $(MODEL)"

# Every injected fault must end in an error trace
faults: $(foreach f,$(FAULTS),$(BUILD)/$(MODEL)_fault$(f))
	@passed=0; failed=0; \
	for f in $(FAULTS); do \
	  verifier=$(BUILD)/$(MODEL)_fault$$f; \
	  echo "RUN fault $$f"; \
	  timeout $(TIME_LIMIT) $$verifier > $$verifier.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'error trace for' $$verifier.log; then \
	    grep -A2 'error trace for' $$verifier.log | sed -n 3p; \
	    echo "PASS fault $$f caught"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL fault $$f not caught, see $$verifier.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
