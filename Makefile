# Autoharp-NAT build

DESIGN := autoharp_nat
BUILD_DIR := build/$(DESIGN)
NUM_WAYS ?= 4
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export BUILD_DIR NUM_WAYS THREADS PLATFORM_DIR
export SDC_FILE := constraints/$(DESIGN).func.sdc
export SCAN_SDC_FILE := constraints/$(DESIGN).scan_shift.sdc
export TMPDIR := /tmp

STAMP := scripts/content_stamp.sh
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs
RTL := $(sort $(wildcard rtl/*.sv))
COMMON := flow/common.tcl flow/config.tcl
SDC := $(SDC_FILE) $(SCAN_SDC_FILE)
OPENROAD := openroad -threads $(THREADS) -exit -no_init

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place check model clean FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# Synthesis
$(STAMP_DIR)/synth: FORCE
	@$(STAMP) $@ $(RTL) flow/synth.tcl flow/config.tcl -- NUM_WAYS=$(NUM_WAYS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

# Floorplan
$(STAMP_DIR)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(COMMON) flow/floorplan.tcl $(SDC) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl

# Power grid
$(STAMP_DIR)/pdn: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/pdn.tcl -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

# Placement
$(STAMP_DIR)/place: $(BUILD_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/place.tcl $(SDC) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/place
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/4_place.log flow/place.tcl

# Continuous integration after the quick sign-off groups
check: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.odb

# Protocol models, outside CI
model:
	bash models/run_models.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:
