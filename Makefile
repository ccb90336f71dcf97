# Drumlin-VEU slice: tests, flow and sign-off

THREADS ?= 8
BUILD := $(CURDIR)/build
SIGNOFF := signoff run signoff/veu_slice.toml
FLOW := $(MAKE) -f flow/Makefile BUILD=$(BUILD)/flow THREADS=$(THREADS)

.PHONY: test model-test cases cases-check function ci ci-function ci-flow early \
        synth place flow check signoff clean

# Tests named in the README
test: model-test cases-check function

model-test:
	python3 model/test_fp.py

cases:
	python3 model/gen_cases.py

# The committed cases must be what the generator writes
cases-check:
	python3 model/gen_cases.py >/dev/null
	git diff --exit-code --stat -- tests/cases

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/function

# Flow stages
synth:
	$(FLOW) synth

place:
	$(FLOW) place image

check:
	$(FLOW) check

early: place
	$(SIGNOFF) --early $(BUILD)/flow/5_place.odb --out $(BUILD)/signoff/early

# Continuous integration: function checks beside the flow through placement
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function: model-test cases-check
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/function

ci-flow:
	$(FLOW) THREADS=8 place check
	$(SIGNOFF) --early $(BUILD)/flow/5_place.odb --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# Own checks beside sign-off: scan shift, unknowns after reset, targets
.PHONY: scan-sim xprop targets
scan-sim:
	scripts/scan_shift $(BUILD)/flow/5_place.odb

xprop:
	scripts/xprop_reset

targets:
	scripts/measure_targets
