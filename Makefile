# Autoharp-NAT build

SHELL := /bin/bash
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

# Hand-off views of each build
# A build folder holds the final database, parasitics and GDS, from the stages above for
# A0 and from the ECO scripts for a respin. Timing views are written one corner per
# session, because a session with several corners writes the slow clock-to-output into
# every view.
define handoff_views
$(1)/handoff/$(DESIGN).func.sdc: $(1)/7_final.odb flow/handoff_sdc.tcl $(SDC_FILE)
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) HANDOFF_MODE=func HANDOFF_SDC=$(SDC_FILE) $(OPENROAD) -log $(1)/logs/handoff_func.log flow/handoff_sdc.tcl

$(1)/handoff/$(DESIGN).scan_shift.sdc: $(1)/7_final.odb flow/handoff_sdc.tcl $(SCAN_SDC_FILE)
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) HANDOFF_MODE=scan_shift HANDOFF_SDC=$(SCAN_SDC_FILE) $(OPENROAD) -log $(1)/logs/handoff_scan_shift.log flow/handoff_sdc.tcl

$(1)/handoff/$(DESIGN)_SS.lib: $(1)/handoff/$(DESIGN).func.sdc flow/handoff.tcl
	BUILD_DIR=$(1) HANDOFF_CORNER=SS $(OPENROAD) -log $(1)/logs/handoff_SS.log flow/handoff.tcl

$(1)/handoff/$(DESIGN)_TT.lib: $(1)/handoff/$(DESIGN)_SS.lib
	BUILD_DIR=$(1) HANDOFF_CORNER=TT $(OPENROAD) -log $(1)/logs/handoff_TT.log flow/handoff.tcl

$(1)/handoff/$(DESIGN)_FF.lib: $(1)/handoff/$(DESIGN)_TT.lib
	BUILD_DIR=$(1) HANDOFF_CORNER=FF $(OPENROAD) -log $(1)/logs/handoff_FF.log flow/handoff.tcl

$(1)/handoff/$(DESIGN).gds: $(1)/7_final.gds
	@mkdir -p $(1)/handoff
	cp $(1)/7_final.gds $$@

handoff-$(2): $(1)/handoff/$(DESIGN)_FF.lib $(1)/handoff/$(DESIGN).scan_shift.sdc $(1)/handoff/$(DESIGN).gds
	BUILD_DIR=$(1) scripts/handoff_sdc.sh
endef

handoff: handoff-a0 handoff-liberal handoff-a1

# Show that the hand-off constraint check fails on constraints that source the helper
handoff-sdc-fault:
	scripts/handoff_sdc.sh --fault

# Time A0's hand-off constraints against the source constraints, and the fault case
# without reference pins
handoff-timing: handoff-a0
	scripts/handoff_timing.sh

handoff-timing-fault: handoff-a0
	scripts/handoff_timing.sh --fault

# Whole sign-off of A0, the liberal build and A1
# Each build gets the command and the own checks, and a failure in one build does not
# stop the others. SIGNOFF_ARGS takes --record after a change that moves the recorded
# figures. SIGNOFF_JOBS=2 lets A0's sign-off run beside the respin layouts, at twice
# THREADS in all.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 1
SIGNOFF_BUILDS := a0 liberal a1

signoff:
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_BUILDS)); \
	status=$$?; \
	for build in $(BUILD_DIR) $(LIBERAL_DIR) $(A1_DIR); do \
	  echo "$$build: $$(tail -n 1 $$build/signoff.log 2>/dev/null || echo no sign-off log), $$(tail -n 1 $$build/checks/own_checks.log 2>/dev/null || echo no own-check log)"; \
	done; \
	exit $$status

signoff-a0: gds handoff-a0 spare-map
	-signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -j $(THREADS) $(SIGNOFF_ARGS) | tee $(BUILD_DIR)/signoff.log
	@mkdir -p $(BUILD_DIR)/checks
	CHECKS_DIR=$(BUILD_DIR)/checks scripts/run_own_checks.sh | tee $(BUILD_DIR)/checks/own_checks.log; test $${PIPESTATUS[0]} -eq 0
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
# The folders are set here, ahead of the first target that names them.
A0_DIR ?= $(BUILD_DIR)
A0_DB ?= $(A0_DIR)/7_final.odb
LIBERAL_DIR ?= build/$(DESIGN)_liberal
A1_DIR ?= build/$(DESIGN)_a1
RESPIN ?= a1
RESPIN_DIR = $(if $(filter liberal,$(RESPIN)),$(LIBERAL_DIR),$(A1_DIR))

# Spare-cell map of a respin, with the spares that its changes use
spare-map-respin: $(RESPIN_DIR)/reports/spare_cells.csv

# XOR of the respin's layers through M1 against A0, and its moved-cell fault case
xor-base: $(RESPIN_DIR)/7_final.gds
	BUILD_DIR=$(RESPIN_DIR) A0_DIR=$(A0_DIR) scripts/xor_base.sh

xor-base-fault:
	A0_DIR=$(A0_DIR) scripts/xor_base.sh --fault

# Layout pictures of the placed and the final block
image: place
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/4_place.def doc/images/autoharp_nat_place.png

image-final: final
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/7_final.def doc/images/autoharp_nat_final.png

# Continuous integration: every step runs, and the summary counts the failures
ci:
	@passed=0; failed=0; \
	for step in check-function check-early check-floorplan check-floorplan-fault handoff-sdc-fault eco-check-cases; do \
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
# The liberal window script runs on A0's final database and the TIME_WAIT script on the
# liberal build's, and each build then gets its final views as A0 does. A0_DIR (set
# above) holds the signed-off database, GDS and netlist. It is the A0 build folder by
# default, so that make builds A0 first. A copy of A0 given as A0_DIR is no target of
# the main flow, and no respin target rebuilds it.
ECO_SOURCES := $(sort $(shell find rtl model tb doc sim tests -type f)) design.json
ECO_DEPENDS := eco/spare_eco.tcl eco/eco_route.tcl eco/eco_check.tcl eco/eco_slack.tcl $(COMMON) $(SDC_FILE)

.PHONY: liberal-layout a1-layout liberal-equiv a1-equiv liberal-equiv-fault a1-equiv-fault handoff-a0 handoff-liberal handoff-a1 signoff-a0 signoff-liberal signoff-a1

liberal-layout: $(LIBERAL_DIR)/7_final.gds
a1-layout: $(A1_DIR)/7_final.gds

# Spare-cell ECO of each change
$(LIBERAL_DIR)/stamps/eco: $(A0_DB) FORCE
	@$(STAMP) $@ $< eco/liberal_mode.tcl $(ECO_DEPENDS) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(LIBERAL_DIR)/6_eco.odb: $(LIBERAL_DIR)/stamps/eco
	@mkdir -p $(@D)/logs
	ECO_INPUT=$(A0_DB) ECO_OUTPUT=$@ $(OPENROAD) -log $(@D)/logs/6_eco.log eco/liberal_mode.tcl

$(A1_DIR)/stamps/eco: $(LIBERAL_DIR)/6_eco.odb FORCE
	@$(STAMP) $@ $< eco/time_wait_reopen.tcl $(ECO_DEPENDS) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(A1_DIR)/6_eco.odb: $(A1_DIR)/stamps/eco
	@mkdir -p $(@D)/logs
	ECO_INPUT=$(LIBERAL_DIR)/6_eco.odb ECO_OUTPUT=$@ $(OPENROAD) -log $(@D)/logs/6_eco.log eco/time_wait_reopen.tcl

# Final views, GDS, spare map, patched sources and their netlist of one respin build
# Synthesis runs in the patched copy, which reaches the flow scripts through a link.
# The sign-off command reads every path of a design description from the project's
# root, so the copy gets a design.json whose sources and bench lie in the copy.
define respin_build
$(1)/stamps/final: $(1)/6_eco.odb FORCE
	@$(STAMP) $$@ $$< flow/finish.tcl $(COMMON) $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(1)/7_final.odb: $(1)/stamps/final
	BUILD_DIR=$(1) $(OPENROAD) -log $(1)/logs/7_final.log flow/finish.tcl

$(1)/7_final.gds: $(1)/7_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(1)/7_final.def $$@ > $(1)/logs/7_gds.log 2>&1 || (tail -20 $(1)/logs/7_gds.log; rm -f $$@; false)

$(1)/reports/spare_cells.csv: $(1)/7_final.odb $(A0_DB) flow/spare_map.tcl
	BUILD_DIR=$(1) SPARE_MAP_DB=$(1)/7_final.odb SPARE_MAP_BASE=$(A0_DB) SPARE_MAP_USED=1 openroad -exit -no_init flow/spare_map.tcl

$(1)/stamps/sources: FORCE
	@$(STAMP) $$@ $(2) $(ECO_SOURCES) scripts/apply_eco.sh

$(1)/src/.eco_patches: $(1)/stamps/sources scripts/patched_design.py
	scripts/apply_eco.sh $(1)/src $(2)
	python3 scripts/patched_design.py $(1)/src

$(1)/stamps/synth: $(1)/src/.eco_patches FORCE
	@$(STAMP) $$@ $(2) $(RTL) flow/synth.tcl flow/config.tcl -- NUM_WAYS=$(NUM_WAYS) PLATFORM_DIR=$(PLATFORM_DIR)

$(1)/1_synth.v: $(1)/stamps/synth
	@mkdir -p $(1)/logs
	ln -sfn $(CURDIR)/flow $(1)/src/flow
	cd $(1)/src && BUILD_DIR=$(abspath $(1)) yosys -q -l $(abspath $(1))/logs/1_synth.log -c flow/synth.tcl
endef
$(eval $(call respin_build,$(LIBERAL_DIR),$(LIBERAL_PATCHES)))
$(eval $(call respin_build,$(A1_DIR),$(A1_PATCHES)))

# Register equivalence of each respin netlist with its patched RTL, and its fault case
# The fault case compares the respin with A0's netlist, which must differ.
liberal-equiv: $(LIBERAL_DIR)/1_synth.v $(LIBERAL_DIR)/7_final.odb
	BUILD_DIR=$(LIBERAL_DIR) A0_DIR=$(A0_DIR) scripts/respin_equiv.sh

a1-equiv: $(A1_DIR)/1_synth.v $(A1_DIR)/7_final.odb
	BUILD_DIR=$(A1_DIR) A0_DIR=$(A0_DIR) scripts/respin_equiv.sh

liberal-equiv-fault: $(LIBERAL_DIR)/7_final.odb
	BUILD_DIR=$(LIBERAL_DIR) A0_DIR=$(A0_DIR) scripts/respin_equiv.sh --fault

a1-equiv-fault: $(A1_DIR)/7_final.odb
	BUILD_DIR=$(A1_DIR) A0_DIR=$(A0_DIR) scripts/respin_equiv.sh --fault

# Nets whose M1 items (wires, patches, via enclosures) differ from A0's, which is the
# except list of each respin's frozen table, and the lister's fault case: a via that
# no file defines must stop it, and a small pair of cases must give their two nets.
.PHONY: m1-nets m1-nets-fault
m1-nets: $(LIBERAL_DIR)/7_final.odb $(A1_DIR)/7_final.odb
	python3 scripts/m1_changed_nets.py $(A0_DIR)/7_final.def $(LIBERAL_DIR)/7_final.def
	python3 scripts/m1_changed_nets.py $(A0_DIR)/7_final.def $(A1_DIR)/7_final.def

m1-nets-fault:
	! python3 scripts/m1_changed_nets.py tests/cases/m1_changed_nets/base.def tests/cases/m1_changed_nets/bad.def
	python3 scripts/m1_changed_nets.py tests/cases/m1_changed_nets/base.def tests/cases/m1_changed_nets/respin.def | grep -q 'except = \["a", "c"\]'
	@echo "PASS m1-nets-fault: the lister refuses an undefined via and lists the changed nets of the cases"

# Reading of the respin ECO's rule check: the procedure of eco/spare_eco.tcl on a
# prepared report must return its markers and stop on a line it does not understand,
# a missing report and a failed session; eco/eco_check.tcl must refuse a bad window
# and a missing database. Runs no database.
.PHONY: eco-check-cases
eco-check-cases:
	openroad -threads 1 -exit -no_init tests/eco_check/rule_check_cases.tcl

# Hand-off views of the three builds
$(eval $(call handoff_views,$(BUILD_DIR),a0))
$(eval $(call handoff_views,$(LIBERAL_DIR),liberal))
$(eval $(call handoff_views,$(A1_DIR),a1))

# Sign-off of one respin build
# A respin keeps A0's cells, placement, base layers and scan chains, which the command's
# frozen check and the XOR hold to A0. Its own checks therefore leave out the placement
# checks, read A0's chain reports, and add the XOR and the equivalence with the patched
# RTL. The loop reserve of 120 ps is A0's and is spent by the respin, whose loop must
# keep positive slack.
RESPIN_CHECKS := xprop_reset clock_report scan_shift_sim loop_margin xor_base respin_equiv handoff_sdc handoff_timing

define respin_signoff
signoff-$(2): $(1)/7_final.gds $(1)/1_synth.v $(1)/reports/spare_cells.csv handoff-$(2)
	-signoff run signoff/$(DESIGN)_$(2).toml -D build=$(1) -D base=$(A0_DIR) -j $(THREADS) $(SIGNOFF_ARGS) | tee $(1)/signoff.log
	@mkdir -p $(1)/checks
	BUILD_DIR=$(1) A0_DIR=$(A0_DIR) CHECKS_DIR=$(1)/checks OWN_CHECKS="$(RESPIN_CHECKS)" \
	  RTL_DIR=$(1)/src/rtl XPROP_TB=$(1)/src/tests/xprop/xprop_reset_tb.sv SCAN_CHAIN_DIR=$(A0_DIR)/reports LOOP_MARGIN_PS=0 \
	  scripts/run_own_checks.sh | tee $(1)/checks/own_checks.log; test $$$${PIPESTATUS[0]} -eq 0
	@grep -q "^SIGNOFF PASS" $(1)/signoff.log
endef
$(eval $(call respin_signoff,$(LIBERAL_DIR),liberal))
$(eval $(call respin_signoff,$(A1_DIR),a1))

# Static IR drop of a sign-off run split by layer, on the worst pin of each supply net
# The fault case runs on a copy in /tmp with VDD.current.csv cut in the middle of a line,
# which must be refused.
SIGNOFF_DIR ?= build/signoff

.PHONY: ir-breakdown ir-breakdown-fault

ir-breakdown:
	$(PYTHON_EXE) scripts/ir_breakdown.py $(SIGNOFF_DIR)

ir-breakdown-fault:
	$(PYTHON_EXE) scripts/ir_breakdown.py --fault $(SIGNOFF_DIR)
