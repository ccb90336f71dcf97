# Drumlin-VEU slice: tests, flow and sign-off

THREADS ?= 8
BUILD := $(CURDIR)/build
SIGNOFF := signoff run signoff/veu_slice.toml
FLOW := $(MAKE) -f flow/Makefile BUILD=$(BUILD)/flow THREADS=$(THREADS)

.PHONY: test model-test formal abutment cases cases-check function ci ci-function ci-flow early \
        synth place check cts groute route eco handoff update-views signoff clean

# Tests named in the README
test: model-test cases-check formal abutment function

model-test:
	python3 model/test_fp.py

# Proofs, each with a negative run that must find its counterexample. In the sby file those
# runs are the tasks marked expect fail.
formal:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/formal.log formal/add_near_carry.ys
	! yosys -q -l $(BUILD)/formal_negative.log formal/add_near_carry_negative.ys >/dev/null 2>&1
	grep -q 'model found: FAIL' $(BUILD)/formal_negative.log
	yosys -q -l $(BUILD)/reset_flags.log formal/reset_flags.ys
	! yosys -q -l $(BUILD)/reset_flags_negative.log formal/reset_flags_negative.ys >/dev/null 2>&1
	grep -q 'model found for base case: FAIL' $(BUILD)/reset_flags_negative.log
	sby -f -j 1 --prefix $(BUILD)/ring_survivors formal/ring_survivors.sby >$(BUILD)/ring_survivors.log
	sby -f -j 1 --prefix $(BUILD)/ring_power_up formal/ring_power_up.sby >$(BUILD)/ring_power_up.log

# Two copies of the committed abstract side by side. The negative run moves
# ring_out_data[17] up by one M4 track (48 nm) and must fail on that pin.
abutment:
	mkdir -p $(BUILD)
	tclsh scripts/check_abutment.tcl views/veu_slice.lef
	awk '/^ *PIN ring_out_data\[17\]$$/ {moving = 1} \
	  moving && $$1 == "RECT" {$$3 += 0.048; $$5 += 0.048} \
	  /^ *END ring_out_data\[17\]$$/ {moving = 0} {print}' views/veu_slice.lef > $(BUILD)/abutment_moved.lef
	! tclsh scripts/check_abutment.tcl $(BUILD)/abutment_moved.lef > $(BUILD)/abutment_negative.log 2>&1
	grep -q '^FAIL  ring_out_data\[17\] .*y or width differs' $(BUILD)/abutment_negative.log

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

cts:
	$(FLOW) cts

groute:
	$(FLOW) groute

route:
	$(FLOW) route

eco:
	$(FLOW) eco

# Hand-off views from the final database: GDS, LEF, Liberty at SS, TT and
# FF, netlist, SPEF and SDC (build/flow/final.* and build/flow/views/)
handoff:
	$(FLOW) finish gds views

# The abstract and Liberty views committed in views/, which sign-off's
# rebuilt check compares with the ones just built
update-views: handoff
	cp $(BUILD)/flow/views/veu_slice.lef $(BUILD)/flow/views/veu_slice_*.lib views/

# The whole sign-off from a clean checkout, then our own checks. The signoff
# run writes its figures to runs/signoff.csv (--record). Every check runs
# even when an earlier one fails, and the target fails if any of them did.
signoff:
	$(MAKE) handoff
	status=0; \
	$(SIGNOFF) -j $(THREADS) --record --out $(BUILD)/signoff/veu_slice || status=1; \
	scripts/scan_shift $(BUILD)/flow/final.odb || status=1; \
	scripts/xprop_reset || status=1; \
	scripts/measure_targets $(BUILD)/flow/final.odb || status=1; \
	scripts/bypass_group $(BUILD)/flow/final.odb || status=1; \
	exit $$status

early: place
	$(SIGNOFF) --early $(BUILD)/flow/5_place.odb --out $(BUILD)/signoff/early

# Continuous integration: function checks beside the flow through placement
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function: model-test cases-check formal abutment
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/function

ci-flow:
	$(FLOW) THREADS=8 place check
	scripts/bypass_group $(BUILD)/flow/5_place.odb
	$(SIGNOFF) --early $(BUILD)/flow/5_place.odb --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# Own checks beside sign-off: scan shift, unknowns after reset, targets, bypass group
.PHONY: scan-sim xprop targets bypass-group formal-capture
scan-sim:
	scripts/scan_shift $(BUILD)/flow/5_place.odb

xprop:
	scripts/xprop_reset

targets:
	scripts/measure_targets

bypass-group:
	scripts/bypass_group

# The CAPTURE rule after a ring reset, on the RTL and on the held ring_reset_sync, one task for
# each status bit. Its 29 proofs take 4 to 10 minutes each, so it stays out of make formal.
formal-capture:
	mkdir -p $(BUILD)
	sby -f -j $(THREADS) --prefix $(BUILD)/ring_capture_rule formal/ring_capture_rule.sby >$(BUILD)/ring_capture_rule.log
