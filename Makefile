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
cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_1_grt.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
final: $(BUILD_DIR)/7_final.odb
gds: $(BUILD_DIR)/7_final.gds

# Synthesis of A0
$(STAMP_DIR)/synth: FORCE
	@$(STAMP) $@ $(RTL) flow/synth.tcl flow/config.tcl -- NUM_WAYS=$(NUM_WAYS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

# Spare cells and scan stitching run between global placement and legalization
POST_GLOBAL_PLACE_TCL ?= flow/spares.tcl flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL

# Layout stages of one build, from its netlist to GDS
# $(1) is the build folder and $(2) its layout settings, NAME=VALUE words that the flow
# scripts read from the environment (flow/config.tcl, flow_setting). A0 has none, so
# every script takes its own defaults, which are A0's. A setting is named after the
# stage that reads it (FLOORPLAN_, PDN_, PLACE_, CTS_, GRT_, ROUTE_, ECO_, FINAL_), and
# that stage's stamp holds it, so that a changed setting redoes the stage and, through
# its database, those after it. $(3) lists files that must exist before the floorplan
# starts.
define layout_build
$(1)/stamps/floorplan: $(1)/1_synth.v FORCE | $(3)
	@$(STAMP) $$@ $$< $(COMMON) flow/floorplan.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(filter FLOORPLAN_%,$(2))

$(1)/2_floorplan.odb: $(1)/stamps/floorplan
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(2) $(OPENROAD) -log $(1)/logs/2_floorplan.log flow/floorplan.tcl

$(1)/stamps/pdn: $(1)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON) flow/pdn.tcl -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(filter PDN_%,$(2))

$(1)/3_pdn.odb: $(1)/stamps/pdn
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(2) $(OPENROAD) -log $(1)/logs/3_pdn.log flow/pdn.tcl

$(1)/stamps/place: $(1)/3_pdn.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON) flow/place.tcl $(POST_GLOBAL_PLACE_TCL) $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) POST_GLOBAL_PLACE_TCL="$(POST_GLOBAL_PLACE_TCL)" $(filter PLACE_%,$(2))

$(1)/4_place.odb: $(1)/stamps/place
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(2) $(OPENROAD) -log $(1)/logs/4_place.log flow/place.tcl

# Clock tree
$(1)/stamps/cts: $(1)/4_place.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON) flow/cts.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(filter CTS_%,$(2))

$(1)/5_cts.odb: $(1)/stamps/cts
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(2) $(OPENROAD) -log $(1)/logs/5_cts.log flow/cts.tcl

# Global routing and its repair
$(1)/stamps/grt: $(1)/5_cts.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON) flow/global_route.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(filter GRT_%,$(2))

$(1)/6_1_grt.odb: $(1)/stamps/grt
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(2) $(OPENROAD) -log $(1)/logs/6_1_grt.log flow/global_route.tcl

# Detailed routing and fill
$(1)/stamps/route: $(1)/6_1_grt.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON) flow/route.tcl -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(filter ROUTE_%,$(2))

$(1)/6_route.odb: $(1)/stamps/route
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(2) $(OPENROAD) -log $(1)/logs/6_route.log flow/route.tcl

# Timing and electrical ECO on the routed database
$(1)/stamps/eco: $(1)/6_route.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON) flow/eco_extract.tcl flow/eco.tcl flow/eco_clock.tcl eco/eco_route.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(filter ECO_%,$(2))

$(1)/6_eco.odb: $(1)/stamps/eco
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(2) $(OPENROAD) -log $(1)/logs/6_eco_extract.log flow/eco_extract.tcl > /dev/null
	BUILD_DIR=$(1) $(2) ECO_CONSOLE=$(1)/logs/6_eco.console $(OPENROAD) -log $(1)/logs/6_eco.log flow/eco.tcl > $(1)/logs/6_eco.console 2>&1 || (tail -40 $(1)/logs/6_eco.console; false)

# Final database, netlist and parasitics
$(1)/stamps/final: $(1)/6_eco.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON) flow/finish.tcl $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(filter FINAL_%,$(2))

$(1)/7_final.odb: $(1)/stamps/final
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(2) $(OPENROAD) -log $(1)/logs/7_final.log flow/finish.tcl

# GDS
$(1)/7_final.gds: $(1)/7_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(1)/7_final.def $$@ > $(1)/logs/7_gds.log 2>&1 || (tail -20 $(1)/logs/7_gds.log; rm -f $$@; false)
endef
$(eval $(call layout_build,$(BUILD_DIR),))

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

# Whole sign-off of A0, the liberal build, A1 and the compact derivative
# Each build gets the command and the own checks, and a failure in one build does not
# stop the others. SIGNOFF_ARGS takes --record after a change that moves the recorded
# figures. SIGNOFF_JOBS=2 lets A0's sign-off run beside the respin layouts, at twice
# THREADS in all. A detailed route peaks near 29 GB and the ECO stage's near 32 GB, so
# the derivative's layout starts only once the released builds have left their routing
# stages (COMPACT_AFTER); its synthesis may run earlier. The machine's memory use is
# sampled for the whole run, and its peak is printed at the end.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 1
SIGNOFF_BUILDS := a0 liberal a1 compact
RELEASED_ROUTES = $(BUILD_DIR)/6_eco.odb $(LIBERAL_DIR)/6_eco.odb $(A1_DIR)/6_eco.odb
COMPACT_AFTER ?=

signoff:
	@scripts/memory_watch.sh build/signoff_memory.csv & watcher=$$!; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) COMPACT_AFTER="$(RELEASED_ROUTES)" $(addprefix signoff-,$(SIGNOFF_BUILDS)); \
	status=$$?; \
	kill $$watcher; wait $$watcher; \
	for build in $(BUILD_DIR) $(LIBERAL_DIR) $(A1_DIR) $(COMPACT_DIR); do \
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
	for step in check-function check-early check-floorplan check-floorplan-fault check-floorplan-compact check-floorplan-compact-fault handoff-sdc-fault eco-check-cases; do \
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

# Final views, GDS and spare map of one respin build
define respin_build
$(1)/stamps/final: $(1)/6_eco.odb FORCE
	@$(STAMP) $$@ $$< flow/finish.tcl $(COMMON) $(SDC_FILE) -- THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(1)/7_final.odb: $(1)/stamps/final
	BUILD_DIR=$(1) $(OPENROAD) -log $(1)/logs/7_final.log flow/finish.tcl

$(1)/7_final.gds: $(1)/7_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(1)/7_final.def $$@ > $(1)/logs/7_gds.log 2>&1 || (tail -20 $(1)/logs/7_gds.log; rm -f $$@; false)

$(1)/reports/spare_cells.csv: $(1)/7_final.odb $(A0_DB) flow/spare_map.tcl
	BUILD_DIR=$(1) SPARE_MAP_DB=$(1)/7_final.odb SPARE_MAP_BASE=$(A0_DB) SPARE_MAP_USED=1 openroad -exit -no_init flow/spare_map.tcl
endef

# Patched sources of a build and their netlist
# Synthesis runs in the patched copy, which reaches the flow scripts through a link.
# The sign-off command reads every path of a design description from the project's
# root, so the copy gets a design.json whose sources and bench lie in the copy.
define patched_sources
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
$(eval $(call respin_build,$(LIBERAL_DIR)))
$(eval $(call respin_build,$(A1_DIR)))
$(eval $(call patched_sources,$(LIBERAL_DIR),$(LIBERAL_PATCHES)))
$(eval $(call patched_sources,$(A1_DIR),$(A1_PATCHES)))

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

# Compact derivative
# The A0 RTL with the liberal-mode patch, synthesized as a new netlist (the liberal mode
# is ordinary logic here) and laid out by A0's stages in an outline 15% smaller: A0's
# height, a core of 4,483 sites (242.082 um) and A0's band split (specification, section
# "Compact derivative"). Its settings are passed to every layout stage; A0 has none.
COMPACT_DIR ?= build/$(DESIGN)_compact
COMPACT_SETTINGS := FLOORPLAN_CORE_WIDTH=242.082 FLOORPLAN_BAND_SPLIT=40:47 FLOORPLAN_UTILIZATION=0.625 FLOORPLAN_ASPECT=1.27 PDN_CHANNEL_STRAPS=1 CTS_SRAMS_PER_LEAF=1 ECO_KEEP_REGISTERS=1 ECO_SETUP_MARGIN=25 ECO_HOLD_FANOUT=32 ECO_KEEP_VT_WIRES=1 ECO_SETUP_SIZING_ONLY=1

.PHONY: compact-rtl compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-eco compact-final compact-gds handoff-compact signoff-compact check-floorplan-compact check-floorplan-compact-fault spare-map-compact

$(eval $(call patched_sources,$(COMPACT_DIR),$(LIBERAL_PATCHES)))
$(eval $(call layout_build,$(COMPACT_DIR),$(COMPACT_SETTINGS),$(COMPACT_AFTER)))
$(eval $(call handoff_views,$(COMPACT_DIR),compact))

compact-rtl: $(COMPACT_DIR)/src/.eco_patches
compact-synth: $(COMPACT_DIR)/1_synth.v
compact-floorplan: $(COMPACT_DIR)/2_floorplan.odb
compact-place: $(COMPACT_DIR)/4_place.odb
compact-cts: $(COMPACT_DIR)/5_cts.odb
compact-grt: $(COMPACT_DIR)/6_1_grt.odb
compact-route: $(COMPACT_DIR)/6_route.odb
compact-eco: $(COMPACT_DIR)/6_eco.odb
compact-final: $(COMPACT_DIR)/7_final.odb
compact-gds: $(COMPACT_DIR)/7_final.gds

# Spare map, sign-off and own checks of the derivative
# It is a layout build of its own, so it gets A0's list of own checks, on its patched
# sources and with its outline settings, and the fault cases of its floorplan check,
# which CI runs as well.
spare-map-compact: $(COMPACT_DIR)/reports/spare_cells.csv

$(COMPACT_DIR)/reports/spare_cells.csv: $(COMPACT_DIR)/7_final.odb flow/spare_map.tcl
	BUILD_DIR=$(COMPACT_DIR) SPARE_MAP_DB=$(COMPACT_DIR)/7_final.odb openroad -exit -no_init flow/spare_map.tcl

signoff-compact: $(COMPACT_DIR)/7_final.gds $(COMPACT_DIR)/reports/spare_cells.csv handoff-compact
	-signoff run signoff/$(DESIGN)_compact.toml -D build=$(COMPACT_DIR) -j $(THREADS) $(SIGNOFF_ARGS) | tee $(COMPACT_DIR)/signoff.log
	@mkdir -p $(COMPACT_DIR)/checks
	BUILD_DIR=$(COMPACT_DIR) CHECKS_DIR=$(COMPACT_DIR)/checks $(COMPACT_SETTINGS) \
	  RTL_DIR=$(COMPACT_DIR)/src/rtl XPROP_TB=$(COMPACT_DIR)/src/tests/xprop/xprop_reset_tb.sv \
	  scripts/run_own_checks.sh | tee $(COMPACT_DIR)/checks/own_checks.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory check-floorplan-compact-fault 2>&1 | tee $(COMPACT_DIR)/checks/floorplan_fault.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q "^SIGNOFF PASS" $(COMPACT_DIR)/signoff.log

# Floorplan check of the derivative on its own targets, and its fault cases
# The fault run adds the derivative's databases checked on A0's targets, which must fail
# on the utilization and the aspect.
check-floorplan-compact: compact-place
	BUILD_DIR=$(COMPACT_DIR) $(COMPACT_SETTINGS) scripts/check_floorplan.sh

check-floorplan-compact-fault: compact-place
	BUILD_DIR=$(COMPACT_DIR) $(COMPACT_SETTINGS) scripts/check_floorplan.sh --fault

# Static drop estimate of a database before detailed routing
# Each instance takes the mean power of its master in a sign-off run (IR_POWER, A0's by
# default), so the estimate compares grids and placements; sign-off's analysis reads the
# instances' own power.
IR_DB ?= $(COMPACT_DIR)/6_1_grt.odb
IR_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_OUT ?= $(dir $(IR_DB))reports/ir_estimate

.PHONY: ir-estimate
ir-estimate:
	IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_OUT=$(IR_OUT) openroad -no_splash -no_init -threads 1 -exit scripts/ir_estimate.tcl

# Placement density and global-route demand by region (bands, corridor, channels, spine)
# of a global-route database; it stops on a database without macros or route guides.
REGION_DB ?= $(COMPACT_DIR)/6_1_grt.odb

.PHONY: region-usage
region-usage:
	REGION_DB=$(REGION_DB) openroad -no_splash -no_init -threads 1 -exit scripts/region_usage.tcl
