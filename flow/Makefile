# veu_slice flow: ORFS synthesis, then our own OpenROAD stages

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW := $(ROOT)/flow
BUILD ?= $(ROOT)/build/flow
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
VERILOG_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))

export BUILD THREADS FLOW_HOME VERILOG_FILES

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# The platform sets DONT_USE_CELLS itself, so ours must come from the
# command line. DFFHQx4 has no scan twin.
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW)/config.mk \
  WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/veu_slice/base

SETTINGS = $(FLOW)/settings.tcl $(FLOW)/veu_slice.sdc

# Stages rerun when the content of their inputs changes, not their dates.
# Each stamp holds a checksum of a stage's sources and is rewritten only
# when that checksum changes.
STAMPS = $(BUILD)/stamps
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@cat $(2) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(VERILOG_FILES) $(FLOW)/config.mk))
$(eval $(call stamp,floorplan,$(FLOW)/floorplan.tcl $(SETTINGS)))
$(eval $(call stamp,pdn,$(FLOW)/pdn.tcl $(SETTINGS)))
$(eval $(call stamp,scan,$(FLOW)/scan.tcl $(SETTINGS)))
$(eval $(call stamp,place,$(FLOW)/place.tcl $(SETTINGS)))
$(eval $(call stamp,image,$(FLOW)/image.py))
.PHONY: FORCE

.PHONY: all synth floorplan pdn scan place image check clean
all: place image check

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/orfs
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.sum
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log $(FLOW)/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn.sum
	$(OPENROAD) -log $(BUILD)/logs/3_pdn.log $(FLOW)/pdn.tcl

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(STAMPS)/scan.sum
	$(OPENROAD) -log $(BUILD)/logs/4_scan.log $(FLOW)/scan.tcl

$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb $(STAMPS)/place.sum
	$(OPENROAD) -log $(BUILD)/logs/5_place.log $(FLOW)/place.tcl

image: $(BUILD)/5_place.png
$(BUILD)/5_place.png: $(BUILD)/5_place.odb $(STAMPS)/image.sum
	klayout -zz -r $(FLOW)/image.py -rd def_file=$(BUILD)/5_place.def -rd png=$@

check: $(BUILD)/5_place.odb
	$(ROOT)/scripts/check_floorplan $(BUILD)/5_place.odb

clean:
	rm -rf $(BUILD)
include $(FLOW)/backend.mk
