# Autoharp-NAT build

DESIGN := autoharp_nat
BUILD_DIR := build/$(DESIGN)
NUM_WAYS ?= 4
THREADS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3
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
OPENROAD := openroad -threads $(THREADS) -exit -no_init
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts grt route eco final gds handoff handoff-sdc-fault handoff-timing handoff-timing-fault signoff spare-map spare-map-respin xor-base xor-base-fault check check-floorplan check-floorplan-fault check-early check-function image ci model clean FORCE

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
	@$(STAMP) $@ $< $(COMMON) flow/floorplan.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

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
# Spare cells and scan stitching run between global placement and legalization
POST_GLOBAL_PLACE_TCL ?= flow/spares.tcl flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL

$(STAMP_DIR)/place: $(BUILD_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/place.tcl $(POST_GLOBAL_PLACE_TCL) $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) POST_GLOBAL_PLACE_TCL="$(POST_GLOBAL_PLACE_TCL)"

$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/place
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/4_place.log flow/place.tcl

cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
final: $(BUILD_DIR)/7_final.odb
gds: $(BUILD_DIR)/7_final.gds
handoff: $(BUILD_DIR)/handoff/$(DESIGN)_FF.lib

# Clock tree
$(STAMP_DIR)/cts: $(BUILD_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/cts.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/cts
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/5_cts.log flow/cts.tcl

# Global routing and its repair
grt: $(BUILD_DIR)/6_1_grt.odb

$(STAMP_DIR)/grt: $(BUILD_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/global_route.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/6_1_grt.odb: $(STAMP_DIR)/grt
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/6_1_grt.log flow/global_route.tcl

# Detailed routing and fill
$(STAMP_DIR)/route: $(BUILD_DIR)/6_1_grt.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/route.tcl -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/6_route.odb: $(STAMP_DIR)/route
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/6_route.log flow/route.tcl

# Timing and electrical ECO on the routed database
$(STAMP_DIR)/eco: $(BUILD_DIR)/6_route.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/eco_extract.tcl flow/eco.tcl flow/eco_clock.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/6_eco.odb: $(STAMP_DIR)/eco
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/6_eco_extract.log flow/eco_extract.tcl > /dev/null
	ECO_CONSOLE=$(LOG_DIR)/6_eco.console $(OPENROAD) -log $(LOG_DIR)/6_eco.log flow/eco.tcl > $(LOG_DIR)/6_eco.console 2>&1 || (tail -40 $(LOG_DIR)/6_eco.console; false)

# Final database, netlist and parasitics
$(STAMP_DIR)/final: $(BUILD_DIR)/6_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/finish.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/7_final.odb: $(STAMP_DIR)/final
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/7_final.log flow/finish.tcl

# GDS
$(BUILD_DIR)/7_final.gds: $(BUILD_DIR)/7_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD_DIR)/7_final.def $@ > $(LOG_DIR)/7_gds.log 2>&1 || (tail -20 $(LOG_DIR)/7_gds.log; rm -f $@; false)

# Hand-off views
# BUILD_DIR may name a respin's folder (build/autoharp_nat_a1, build/autoharp_nat_liberal),
# where the ECO scripts leave the final database, parasitics and GDS. Only the A0 folder
# builds them with the stages above, so the views of a respin are written on every call.
HANDOFF_DIR := $(BUILD_DIR)/handoff
ifeq ($(BUILD_DIR),build/$(DESIGN))
HANDOFF_DB := $(BUILD_DIR)/7_final.odb
HANDOFF_GDS := $(BUILD_DIR)/7_final.gds
else
HANDOFF_DB := FORCE
HANDOFF_GDS := FORCE
endif

handoff: $(HANDOFF_DIR)/$(DESIGN)_FF.lib $(HANDOFF_DIR)/$(DESIGN).scan_shift.sdc $(HANDOFF_DIR)/$(DESIGN).gds
	scripts/handoff_sdc.sh

# Stand-alone constraints of each mode, with the port budgets resolved on the final layout
$(HANDOFF_DIR)/$(DESIGN).func.sdc: $(HANDOFF_DB) flow/handoff_sdc.tcl $(SDC_FILE)
	@mkdir -p $(LOG_DIR)
	HANDOFF_MODE=func HANDOFF_SDC=$(SDC_FILE) $(OPENROAD) -log $(LOG_DIR)/handoff_func.log flow/handoff_sdc.tcl

$(HANDOFF_DIR)/$(DESIGN).scan_shift.sdc: $(HANDOFF_DB) flow/handoff_sdc.tcl $(SCAN_SDC_FILE)
	@mkdir -p $(LOG_DIR)
	HANDOFF_MODE=scan_shift HANDOFF_SDC=$(SCAN_SDC_FILE) $(OPENROAD) -log $(LOG_DIR)/handoff_scan_shift.log flow/handoff_sdc.tcl

# Timing views, one corner per session because a session with several
# corners writes the slow clock-to-output into every view
$(HANDOFF_DIR)/$(DESIGN)_SS.lib: $(HANDOFF_DIR)/$(DESIGN).func.sdc flow/handoff.tcl
	HANDOFF_CORNER=SS $(OPENROAD) -log $(LOG_DIR)/handoff_SS.log flow/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN)_TT.lib: $(HANDOFF_DIR)/$(DESIGN)_SS.lib
	HANDOFF_CORNER=TT $(OPENROAD) -log $(LOG_DIR)/handoff_TT.log flow/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN)_FF.lib: $(HANDOFF_DIR)/$(DESIGN)_TT.lib
	HANDOFF_CORNER=FF $(OPENROAD) -log $(LOG_DIR)/handoff_FF.log flow/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/7_final.gds $@

# Show that the hand-off constraint check fails on constraints that source the helper
handoff-sdc-fault:
	scripts/handoff_sdc.sh --fault

# Time the hand-off constraints against the source constraints, and the fault case
# without reference pins
handoff-timing: handoff
	scripts/handoff_timing.sh

handoff-timing-fault: handoff
	scripts/handoff_timing.sh --fault

# Whole sign-off: the command, then the own checks
# SIGNOFF_ARGS takes --record after a change that moves the recorded figures.
SIGNOFF_ARGS ?=
signoff: gds handoff spare-map
	-signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -j $(THREADS) $(SIGNOFF_ARGS) | tee $(BUILD_DIR)/signoff.log
	scripts/run_own_checks.sh
	@grep -q "^SIGNOFF PASS" $(BUILD_DIR)/signoff.log

# Floorplan and scan targets on the placed database
check-floorplan: place
	scripts/check_floorplan.sh

# Show that the floorplan check fails on a turned macro and a moved pin
check-floorplan-fault: place
	scripts/check_floorplan.sh --fault

# Constraints and taps on the placed database
check-early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.odb --out build/signoff_early

check: check-early check-floorplan check-floorplan-fault

# Function groups of the sign-off that need only the sources
check-function:
	signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION) -j $(THREADS) --out build/signoff_function

# Spare-cell map (instance, cell, location)
spare-map: final
	SPARE_MAP_DB=$(BUILD_DIR)/7_final.odb openroad -exit -no_init flow/spare_map.tcl

# Respin builds on the A0 database: RESPIN=a1 (both changes) or liberal
RESPIN ?= a1
RESPIN_DIR = $(if $(filter liberal,$(RESPIN)),$(LIBERAL_DIR),$(A1_DIR))

# Spare-cell map of a respin, with the spares that its changes use
spare-map-respin:
	BUILD_DIR=$(RESPIN_DIR) SPARE_MAP_DB=$(RESPIN_DIR)/7_final.odb SPARE_MAP_USED=1 openroad -exit -no_init flow/spare_map.tcl

# XOR of the respin's layers through M1 against A0, and its moved-cell fault case
xor-base:
	$(PYTHON_EXE) scripts/xor_base_layers.py --threads $(THREADS) $(A0_DIR)/7_final.gds $(RESPIN_DIR)/7_final.gds

xor-base-fault:
	$(PYTHON_EXE) scripts/xor_base_layers.py --fault --threads $(THREADS) $(A0_DIR)/7_final.gds

# Layout pictures of the placed and the final block
image: place
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/4_place.def doc/images/autoharp_nat_place.png

image-final: final
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/7_final.def doc/images/autoharp_nat_final.png

# Continuous integration: every step runs, and the summary counts the failures
ci:
	@passed=0; failed=0; \
	for step in check-function check-early check-floorplan check-floorplan-fault handoff-sdc-fault; do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Protocol models, outside CI
model:
	bash models/run_models.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# A1 respin sources
# The patches are applied in this order to a copy, so that the frozen sources stay
# as they are. The build with the liberal-mode patch alone ships if the TIME_WAIT
# change is not accepted. TESTS picks bench runs, all those of design.json by default.
ECO_DIR ?= $(BUILD_DIR)/eco
LIBERAL_PATCHES := eco/liberal_mode.patch
A1_PATCHES := eco/liberal_mode.patch eco/time_wait_reopen.patch
BENCH_DIR ?= $(BUILD_DIR)/bench
TESTS ?= all
export BENCH_DIR

.PHONY: liberal-rtl a1-rtl liberal-bench a1-bench liberal-xprop a1-xprop liberal-bench-fault a1-bench-fault

liberal-rtl:
	scripts/apply_eco.sh $(ECO_DIR)/liberal $(LIBERAL_PATCHES)

a1-rtl:
	scripts/apply_eco.sh $(ECO_DIR)/a1 $(A1_PATCHES)

liberal-bench: liberal-rtl
	scripts/run_bench.sh --tree $(ECO_DIR)/liberal $(TESTS) liberal

a1-bench: a1-rtl
	scripts/run_bench.sh --tree $(ECO_DIR)/a1 $(TESTS) liberal time_wait

liberal-xprop: liberal-rtl
	RTL_DIR=$(ECO_DIR)/liberal/rtl XPROP_TB=$(ECO_DIR)/liberal/tests/xprop/xprop_reset_tb.sv scripts/xprop_reset.sh

a1-xprop: a1-rtl
	RTL_DIR=$(ECO_DIR)/a1/rtl XPROP_TB=$(ECO_DIR)/a1/tests/xprop/xprop_reset_tb.sv scripts/xprop_reset.sh

# Show that the runs of the new behaviour fail on the A0 RTL
liberal-bench-fault: liberal-rtl
	scripts/run_bench.sh --tree $(ECO_DIR)/liberal --rtl rtl --expect-fail tracker ahb liberal

a1-bench-fault: a1-rtl
	scripts/run_bench.sh --tree $(ECO_DIR)/a1 --rtl rtl --expect-fail tracker forwarding ahb liberal time_wait

# A1 respin layouts
# The liberal window script runs on a copy of A0's final database and the TIME_WAIT
# script on the liberal build's, and each build then gets its final views as A0 does.
# A0_DIR holds the signed-off database, GDS and netlist, and no respin target rebuilds
# them. Give a copy of A0 as A0_DIR rather than BUILD_DIR: A0_DB is then no target of
# the main flow, whose stamps would start it again in a folder without them.
A0_DIR ?= $(BUILD_DIR)
A0_DB ?= $(A0_DIR)/7_final.odb
LIBERAL_DIR ?= build/$(DESIGN)_liberal
A1_DIR ?= build/$(DESIGN)_a1
ECO_DEPENDS := eco/spare_eco.tcl eco/eco_route.tcl eco/eco_slack.tcl $(COMMON) $(SDC_FILE)

.PHONY: liberal-layout a1-layout liberal-equiv a1-equiv a1-equiv-fault

liberal-layout: $(LIBERAL_DIR)/7_final.gds
a1-layout: $(A1_DIR)/7_final.gds

$(LIBERAL_DIR)/6_eco.odb: $(A0_DB) eco/liberal_mode.tcl $(ECO_DEPENDS)
	@mkdir -p $(@D)/logs
	ECO_INPUT=$< ECO_OUTPUT=$@ $(OPENROAD) -log $(@D)/logs/6_eco.log eco/liberal_mode.tcl

$(A1_DIR)/6_eco.odb: $(LIBERAL_DIR)/6_eco.odb eco/time_wait_reopen.tcl $(ECO_DEPENDS)
	@mkdir -p $(@D)/logs
	ECO_INPUT=$< ECO_OUTPUT=$@ $(OPENROAD) -log $(@D)/logs/6_eco.log eco/time_wait_reopen.tcl

# Final views, GDS, patched sources and their netlist of one respin build
# Synthesis runs in the patched copy, which reaches the flow scripts through a link.
define respin_build
$(1)/7_final.odb: $(1)/6_eco.odb flow/finish.tcl $(COMMON) $(SDC_FILE)
	BUILD_DIR=$(1) $(OPENROAD) -log $(1)/logs/7_final.log flow/finish.tcl

$(1)/7_final.gds: $(1)/7_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(1)/7_final.def $$@ > $(1)/logs/7_gds.log 2>&1 || (tail -20 $(1)/logs/7_gds.log; rm -f $$@; false)

$(1)/src/.eco_patches: $(2)
	scripts/apply_eco.sh $(1)/src $(2)

$(1)/1_synth.v: $(1)/src/.eco_patches flow/synth.tcl flow/config.tcl
	@mkdir -p $(1)/logs
	ln -sfn $(CURDIR)/flow $(1)/src/flow
	cd $(1)/src && BUILD_DIR=$(abspath $(1)) yosys -q -l $(abspath $(1))/logs/1_synth.log -c flow/synth.tcl
endef
$(eval $(call respin_build,$(LIBERAL_DIR),$(LIBERAL_PATCHES)))
$(eval $(call respin_build,$(A1_DIR),$(A1_PATCHES)))

# Register equivalence of each respin netlist with its patched RTL, and its fault case
# The fault case compares A1 with A0's netlist, which must differ.
EQUIV := $(PYTHON_EXE) scripts/eco_equiv.py --ignore-output scan_out

liberal-equiv: $(LIBERAL_DIR)/1_synth.v $(LIBERAL_DIR)/7_final.odb
	$(EQUIV) --work $(LIBERAL_DIR)/equiv $(LIBERAL_DIR)/1_synth.v $(LIBERAL_DIR)/7_final.v

a1-equiv: $(A1_DIR)/1_synth.v $(A1_DIR)/7_final.odb
	$(EQUIV) --work $(A1_DIR)/equiv $(A1_DIR)/1_synth.v $(A1_DIR)/7_final.v

a1-equiv-fault: $(A1_DIR)/7_final.odb
	$(EQUIV) --expect-fail --work $(A1_DIR)/equiv_fault $(A0_DIR)/1_synth.v $(A1_DIR)/7_final.v

# Static IR drop of a sign-off run split by layer, on the worst pin of each supply net
# The fault case runs on a copy in /tmp with VDD.current.csv cut in the middle of a line,
# which must be refused.
SIGNOFF_DIR ?= build/signoff

.PHONY: ir-breakdown ir-breakdown-fault

ir-breakdown:
	$(PYTHON_EXE) scripts/ir_breakdown.py $(SIGNOFF_DIR)

ir-breakdown-fault:
	$(PYTHON_EXE) scripts/ir_breakdown.py --fault $(SIGNOFF_DIR)
