# Drumlin-VEU slice: tests, flow and sign-off

THREADS ?= 8
BUILD := $(CURDIR)/build
SIGNOFF := signoff run signoff/veu_slice.toml
FLOW := $(MAKE) -f flow/Makefile BUILD=$(BUILD)/flow THREADS=$(THREADS)

.PHONY: test model-test formal abutment cases cases-check function ci ci-function ci-flow early \
        synth place check cts groute route eco handoff update-views signoff clean \
        eco-source eco-test eco-bench eco-function eco-synth eco-layout eco-handoff eco-update-views eco-signoff

# Tests named in the README
test: model-test cases-check formal abutment function eco-bench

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

# The whole sign-off from a clean checkout, then our own checks. Each
# signoff run writes its figures to runs/signoff.csv (--record).
# Every check runs even when an earlier one fails, and the target fails
# if any of them did.
# The ECO's layout starts from 1.1's final database, so it and its sign-off
# run beside 1.1's sign-off once that database exists.
signoff:
	$(MAKE) handoff
	$(MAKE) -j2 signoff-release-1.1 signoff-release-1.2 THREADS=$$(( ($(THREADS) + 1) / 2 ))

.PHONY: signoff-release-1.1 signoff-release-1.2
signoff-release-1.1:
	status=0; \
	$(SIGNOFF) -j $(THREADS) --record --out $(BUILD)/signoff/veu_slice || status=1; \
	scripts/scan_shift $(BUILD)/flow/final.odb || status=1; \
	scripts/xprop_reset || status=1; \
	scripts/measure_targets $(BUILD)/flow/final.odb || status=1; \
	scripts/bypass_group $(BUILD)/flow/final.odb || status=1; \
	exit $$status

signoff-release-1.2: eco-handoff eco-test
	$(MAKE) eco-signoff

early: place
	$(SIGNOFF) --early $(BUILD)/flow/5_place.odb --out $(BUILD)/signoff/early

# Continuous integration: function checks beside the flow through placement
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function: model-test cases-check formal abutment
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/function
	$(MAKE) eco-bench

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

# Release 1.2: functional ECO on the 1.1 final database
# The frozen RTL, model, cases and flow stay as they are. eco/nan_fixed.patch
# holds the change to the RTL, the model, the case generator and the cases,
# and is applied to a copy in build/eco/src. That copy's design.json names
# its own files. The bench reads tests/cases/NAME from the project's root,
# so the copy's case names climb back into build/eco/src.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_FLOW = $(MAKE) -f flow/Makefile BUILD=$(ECO)/flow THREADS=$(THREADS)
ECO_SIGNOFF := signoff run signoff/veu_slice_eco.toml

eco-source:
	rm -rf $(ECO_SRC) $(ECO)/cases_from_patch
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/nan_fixed.patch
	sed -e 's|"rtl/|"build/eco/src/rtl/|' -e 's|"tb/|"build/eco/src/tb/|' \
	  -e 's|"model/|"build/eco/src/model/|' -e 's|"tests/cases"|"build/eco/src/tests/cases"|' \
	  -e 's|"+case=|"+case=../../build/eco/src/tests/cases/|' design.json > $(ECO_SRC)/design.json
	cp -r $(ECO_SRC)/tests/cases $(ECO)/cases_from_patch

# Model self-test of the copy, and its cases as its generator writes them
eco-test: eco-source
	python3 $(ECO_SRC)/model/test_fp.py
	python3 $(ECO_SRC)/model/gen_cases.py >/dev/null
	diff -r $(ECO)/cases_from_patch $(ECO_SRC)/tests/cases

# The copy's design and bench checks, which CI runs too
eco-bench: eco-test
	$(ECO_SIGNOFF) --only design,bench -j 4 --out $(BUILD)/signoff/eco_bench

eco-function: eco-test
	$(ECO_SIGNOFF) --only design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/eco_function

# Synthesis of the patched copy, the netlist that equiv compares the ECO's
# layout with. Its stamp follows the copy's RTL content.
eco-synth: eco-source
	$(ECO_FLOW) VERILOG_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth

# The ECO stage itself, on 1.1's final database and its extraction. As in
# the flow, it reruns when its scripts' content changes. It removes the ECO's
# final database, which the 1.1 finish stage below then writes again.
# The router's result follows its thread count, so the ECO always runs on 8.
ECO_LAYOUT_SOURCES = eco/nan_fixed.tcl flow/settings.tcl flow/routing.tcl flow/veu_slice.sdc
ECO_THREADS := 8
eco-layout:
	$(FLOW) $(BUILD)/flow/final.odb
	$(MAKE) $(ECO)/flow/8_eco.odb

$(ECO)/stamps/layout.sum: FORCE
	@mkdir -p $(ECO)/stamps
	@cat $(ECO_LAYOUT_SOURCES) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
$(ECO)/flow/8_eco.odb: $(BUILD)/flow/final.odb $(ECO)/stamps/layout.sum
	mkdir -p $(ECO)/flow/logs
	rm -f $(ECO)/flow/final.odb
	BUILD=$(ECO)/flow START_BUILD=$(BUILD)/flow THREADS=$(ECO_THREADS) \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit -log $(ECO)/flow/logs/8_eco.log eco/nan_fixed.tcl

# Final database, GDS, picture and hand-off views of the ECO, by the 1.1
# flow's own finish stage from 8_eco.odb. The views' comments name the ECO's
# database.
eco-handoff: eco-synth eco-layout
	$(ECO_FLOW) -o $(ECO)/flow/8_eco.odb finish
	sed -i -e 's|make handoff from build/flow/final.odb|make eco-handoff from build/eco/flow/final.odb|' \
	  $(ECO)/flow/views/veu_slice.lef $(ECO)/flow/views/veu_slice_*.lib

eco-update-views: eco-handoff
	mkdir -p views/eco
	cp $(ECO)/flow/views/veu_slice.lef $(ECO)/flow/views/veu_slice_*.lib views/eco/

# Sign-off of release 1.2, then our own checks on the ECO's database
eco-signoff:
	status=0; \
	$(ECO_SIGNOFF) -j $(THREADS) --record --out $(BUILD)/signoff/veu_slice_eco || status=1; \
	SCAN_BUILD=$(ECO)/scan scripts/scan_shift $(ECO)/flow/final.odb || status=1; \
	XPROP_BUILD=$(ECO)/xprop scripts/xprop_reset $(ECO_SRC)/rtl || status=1; \
	TARGETS_BUILD=$(ECO)/targets scripts/measure_targets $(ECO)/flow/final.odb || status=1; \
	BYPASS_BUILD=$(ECO)/bypass_group scripts/bypass_group $(ECO)/flow/final.odb || status=1; \
	exit $$status
