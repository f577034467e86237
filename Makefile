# ============================================================================
# Makefile -- amvr build, flow and checks
# ============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Detailed routing scales with threads; its count is fixed apart so that
# routed results repeat
ROUTE_CORES ?= 14
BUILD     ?= build

FLOW_DIR     := $(abspath $(BUILD))/flow
PLATFORM_DIR := $(FLOW_DIR)/platform/asap7
STAMPS       = $(FLOW_DIR)/stamps/$(VARIANT)
VARIANT      ?= base
RESULTS      := $(FLOW_DIR)/results/asap7/amvr/$(VARIANT)
LOGS         := $(FLOW_DIR)/logs/asap7/amvr/$(VARIANT)
PLACED       := $(RESULTS)/3_3_place_gp.odb

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Synthesis maps to plain flops, which the floorplan swaps for scan flops.
# From the resize stage on the resizer may size the rising-edge scan flops,
# since a chain's first flop often drives long wires. Global placement keeps
# them barred: each size change re-estimates the wires of every net on the
# flop, scan_en among them (31,604 pins before it is buffered), and with the
# cells still clustered its timing-driven repair made no progress in 55
# minutes on the first 1,000 nets (run 07, first start).
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Checks of the sign-off command that CI runs
CI_CHECKS ?= lock,design,bench,coverage,mutants

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	AMVR_ROOT=$(CURDIR) \
	WORK_HOME=$(FLOW_DIR) \
	FLOW_VARIANT=$(VARIANT) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	RTL_FILES="$(abspath $(RTL_FILES))"

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# The timer only warns about an SDC object that matches nothing, and the
# synthesized SDC then drops the constraint, so its log is searched for them
UNMATCHED = \[WARNING STA-[0-9]+\] .*( not found\.$$|no valid objects specified)
sdc_matches = { ! grep -E '$(UNMATCHED)' $(LOGS)/1_synth.log || { echo "synth: the SDC names objects that do not exist"; false; }; }

# Settings of config.mk up to a stage's own section
settings_to = awk '/^\# $(1)$$/ { exit } { print }' flow/config.mk

# $(call stage,NAME,INPUT COMMAND,RESULT,RUN COMMAND): a stage is redone when
# the hash of its inputs differs from the one kept beside its result.
define stage
	@mkdir -p $(STAMPS)
	@sum=$$( { $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f "$(3)" ] && [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	  rm -f $(STAMPS)/$(1); start=$$(date +%s); \
	  $(4) || exit 1; \
	  echo "$$sum" > $(STAMPS)/$(1); \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/times.txt; \
	fi
endef

.PHONY: all platform synth floorplan place resize cts grt route eco trim patch mend final ir check-floorplan check-final fourstate check-gds-layers scan-shift views picture ci signoff views-timing views-ir clean-flow

all: place

# ============================================================================
# Flow
# ============================================================================
platform:
	$(call stage,platform,cat flow/platform.tcl $(addprefix $(FLOW_HOME)/platforms/asap7/,lef/asap7_tech_1x_201209.lef setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl config.mk KLayout/asap7.lyt),$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,tclsh flow/platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR))

synth: platform
	$(call stage,synth,cat $(STAMPS)/platform $(RTL_FILES) constraints/amvr_func.sdc flow/synth_memories.tcl; echo "$(DONT_USE_SYNTH)"; $(call settings_to,Floorplan),$(RESULTS)/1_synth.odb,$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth && $(sdc_matches))

floorplan: synth
	$(call stage,floorplan,cat $(STAMPS)/synth flow/pins.tcl flow/plan.tcl flow/macros.tcl flow/post_floorplan.tcl flow/scan_flops.tcl flow/check_constraints.tcl flow/pdn.tcl; echo "$(DONT_USE)"; $(call settings_to,Placement),$(RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,cat $(STAMPS)/floorplan flow/place_pre.tcl flow/scan_stitch.tcl flow/place_connect.tcl; echo "$(DONT_USE_SYNTH)"; $(call settings_to,Resizing),$(PLACED),$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

resize: place
	$(call stage,resize,cat $(STAMPS)/place; $(call settings_to,Clock tree),$(RESULTS)/3_place.odb,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: resize
	$(call stage,cts,cat $(STAMPS)/resize flow/cts_pre.tcl flow/clock_balance.tcl flow/cts_post.tcl flow/scan_restitch.tcl constraints/amvr_flow.sdc constraints/amvr_func.sdc; $(call settings_to,Global route),$(RESULTS)/4_cts.odb,$(ORFS) do-4_1_cts do-4_cts)

grt: cts
	$(call stage,grt,cat $(STAMPS)/cts flow/global_route_pre.tcl flow/supply_keepout.tcl flow/global_route_post.tcl; $(call settings_to,Detailed route),$(RESULTS)/5_1_grt.odb,$(ORFS) do-5_1_grt)

route: grt
	$(call stage,route,cat $(STAMPS)/grt flow/detail_route_post.tcl; $(call settings_to,Finishing),$(RESULTS)/5_route.odb,$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Slew, setup and hold repair on the routed database (flow/eco.tcl); it
# rewrites 5_route.odb from the route stage's 5_3_fillcell.odb and keeps a
# copy as 5_4_eco.odb. The patch (flow/patch.tcl) splits the nets whose
# routed wire still breaks a slew limit, routes them again and writes
# 5_4_patch.odb; the threshold-voltage trim (flow/trim.tcl) rewrites
# 5_route.odb from that, and the finishing stage starts from its result.
# ECO=0 finishes the routed database as it is (run 07).
ECO ?= 1
FINAL_FROM := $(if $(filter 1,$(ECO)),trim,route)

eco: route
	$(call stage,eco,cat $(STAMPS)/route flow/eco.tcl flow/eco_clock.tcl flow/supply_keepout.tcl,$(RESULTS)/5_4_eco.odb,$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco.odb)

patch: eco
	$(call stage,patch,cat $(STAMPS)/eco flow/trim_extract.tcl flow/patch.tcl flow/eco_clock.tcl flow/supply_keepout.tcl,$(RESULTS)/5_4_patch.odb,set -o pipefail; ODB=$(RESULTS)/5_4_eco.odb SPEF=$(RESULTS)/5_4_patch.spef PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(OPENROAD) flow/trim_extract.tcl 2>&1 | tee $(LOGS)/5_4_patch_extract.log && $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/patch.tcl RUN_LOG_NAME_STEM=5_4_patch)

# Cells whose M2 pins reach a supply via landing at a marker of the last
# routing are moved clear of it, nets over a slew limit are split and port
# registers clocked far from their mean get delay buffers or another leaf;
# then every net is routed again in a second session (flow/mend.tcl,
# flow/mend_clock.tcl)
mend: patch
	$(call stage,mend,cat $(STAMPS)/patch flow/trim_extract.tcl flow/mend.tcl flow/mend_clock.tcl flow/eco_clock.tcl flow/supply_keepout.tcl,$(RESULTS)/5_4_mend.odb,set -o pipefail; rm -f $(RESULTS)/5_4_mend.odb $(RESULTS)/5_4_mend_placed.odb && ODB=$(RESULTS)/5_4_patch.odb SPEF=$(RESULTS)/5_4_mend.spef PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(OPENROAD) flow/trim_extract.tcl 2>&1 | tee $(LOGS)/5_4_mend_extract.log && MEND_PHASE=first $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/mend.tcl RUN_LOG_NAME_STEM=5_4_mend && { [ -f $(RESULTS)/5_4_mend.odb ] || MEND_PHASE=all $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/mend.tcl RUN_LOG_NAME_STEM=5_4_mend_all; } && [ -f $(RESULTS)/5_4_mend.odb ])

trim: mend
	$(call stage,trim,cat $(STAMPS)/mend flow/trim_extract.tcl flow/trim.tcl flow/eco_clock.tcl,$(RESULTS)/5_route.odb,set -o pipefail; ODB=$(RESULTS)/5_4_mend.odb SPEF=$(RESULTS)/5_5_trim.spef PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(OPENROAD) flow/trim_extract.tcl 2>&1 | tee $(LOGS)/5_5_trim_extract.log && TRIM_PHASE=setup $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trim.tcl RUN_LOG_NAME_STEM=5_5_trim && TRIM_PHASE=hold $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trim.tcl RUN_LOG_NAME_STEM=5_5_trim_hold)

final: $(FINAL_FROM)
	$(call stage,final,cat $(STAMPS)/$(FINAL_FROM) flow/config.mk,$(RESULTS)/6_final.gds,$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# ============================================================================
# Hand-off views
# ============================================================================
VIEWS_DIR := $(abspath $(BUILD))/views
VIEWS_LOG  = $(FLOW_DIR)/views_$(VARIANT)
# The views time on an extraction of the final database with the kit's
# rules (flow/trim_extract.tcl), which gave sign-off's slacks to the ps;
# the flow's reduced rules (6_final.spef) read run 12's setup at SS 4.3 ps
# worse than sign-off did.
VIEWS_SPEF = $(RESULTS)/6_final_kit.spef
VIEWS_RUN  = AMVR_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(RESULTS)/6_final.odb \
	SPEF=$(VIEWS_SPEF) VIEWS=$(VIEWS_DIR) $(OPENROAD) scripts/views.tcl

# Workload power of every instance, as the sign-off run's power check
# wrote it on the final database
VIEWS_POWER ?= build/signoff/amvr/power/instances.tsv

# Abstract, netlist and copies first, then the GDS layers. Each corner's
# timing model and each mode and corner's reports come from a session of
# their own. The static drop needs the sign-off run's power file, so it is
# a target apart (views-ir). Last, the completeness of the hand-off.
views: views-timing views-ir
	STEP=check VIEWS=$(VIEWS_DIR) tclsh scripts/views.tcl

views-timing: final
	rm -rf $(VIEWS_DIR)
	set -o pipefail; ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(OPENROAD) flow/trim_extract.tcl 2>&1 | tee $(VIEWS_LOG)_extract.log
	set -o pipefail; STEP=abstract $(VIEWS_RUN) 2>&1 | tee $(VIEWS_LOG)_abstract.log
	set -o pipefail; $(PYTHON_EXE) scripts/check_gds_layers.py $(VIEWS_DIR)/amvr.gds 2>&1 | tee $(VIEWS_LOG)_gds.log
	set -o pipefail; for corner in slow typical fast; do \
	  STEP=liberty CORNER=$$corner $(VIEWS_RUN) 2>&1 | tee $(VIEWS_LOG)_liberty_$$corner.log || exit 1; \
	done
	set -o pipefail; for mode in func shift; do for corner in slow typical fast; do \
	  STEP=timing MODE=$$mode CORNER=$$corner $(VIEWS_RUN) 2>&1 | tee $(VIEWS_LOG)_$${mode}_$$corner.log || exit 1; \
	done; done

# views-timing, which empties the views folder, is no prerequisite here: as
# one, it was built a second time by make signoff (run 11). make views runs
# the two in order, and make signoff runs views-ir after the sign-off run.
views-ir: final
	set -o pipefail; AMVR_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) PLACED=$(RESULTS)/6_final.odb \
	  IR_POWER_FILE=$(VIEWS_POWER) IR_REPORT=$(VIEWS_DIR)/ir $(OPENROAD) scripts/ir.tcl 2>&1 | tee $(VIEWS_LOG)_ir.log

# ============================================================================
# Floorplan picture
# ============================================================================
# Cells by unit, banks by kind, pins by interface
PICTURE_CELLS := $(abspath $(BUILD))/picture_cells.txt
PICTURE       := $(abspath $(BUILD))/floorplan.png
PICTURE_WIDTH ?= 1600

picture: final
	ODB=$(RESULTS)/6_final.odb OUT=$(PICTURE_CELLS) $(OPENROAD) scripts/dump_cells.tcl
	$(PYTHON_EXE) scripts/picture.py $(PICTURE_CELLS) $(PICTURE) $(PICTURE_WIDTH)

# ============================================================================
# Checks on the placed design
# ============================================================================
# IR_POWER_MW=200 scales the cells' power to that total, for planning
ir: place
	AMVR_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(RESULTS) IR_POWER_MW=$(IR_POWER_MW) \
	  $(OPENROAD) scripts/ir.tcl 2>&1 | tee $(FLOW_DIR)/ir_$(VARIANT).log; exit $${PIPESTATUS[0]}

check-floorplan: place
	AMVR_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(RESULTS) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan_$(VARIANT).log; exit $${PIPESTATUS[0]}

# The same check on the final database
check-final: final
	AMVR_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(RESULTS) PLACED=$(RESULTS)/6_final.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_final_$(VARIANT).log; exit $${PIPESTATUS[0]}

# ============================================================================
# Project checks outside the sign-off command
# ============================================================================
PYTHON_EXE ?= python3

# Four-state Icarus run, no control output unknown after reset
fourstate:
	scripts/fourstate.sh

# No shape on M8, M9, V7 or V8 in the final GDS
check-gds-layers: final
	$(PYTHON_EXE) scripts/check_gds_layers.py $(RESULTS)/6_final.gds

# Scan shift through every chain of the final netlist at the shift period
scan-shift: final
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(RESULTS)/6_final.v 2>&1 | tee $(FLOW_DIR)/scan_shift_$(VARIANT).log; exit $${PIPESTATUS[0]}

# ============================================================================
# CI and sign-off
# ============================================================================
# Every step runs that can, and the last line counts them. The sign-off
# checks read only the sources, so they run beside the flow, and the early
# sign-off run beside the floorplan check. The log of a step that runs
# beside others is printed when it ends.
ci:
	@passed=0; failed=0; \
	step() { \
	  name=$$1; shift; start=$$(date +%s); echo "CI step $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "CI step $$name passed in $$(( $$(date +%s) - start )) s"; return 0; \
	  else failed=$$((failed + 1)); echo "CI step $$name FAILED after $$(( $$(date +%s) - start )) s"; return 1; fi; \
	}; \
	checks_log=$(abspath $(BUILD))/ci_signoff_checks.log; \
	mkdir -p $(BUILD); \
	( step signoff-checks signoff run signoff/amvr.toml --only $(CI_CHECKS) ) > $$checks_log 2>&1 & \
	checks=$$!; \
	echo "CI step signoff-checks started beside the flow ($$checks_log)"; \
	step fourstate $(MAKE) --no-print-directory fourstate; \
	step rtl-tb env NUM_CORES=$(NUM_CORES) RTL_TB_BUILD=$(abspath $(BUILD))/rtl_tb tb/amvr_rtl_tb.sh; \
	if step place $(MAKE) --no-print-directory place; then \
	  early_log=$(abspath $(BUILD))/ci_early_signoff.log; \
	  ( step early-signoff signoff run signoff/amvr.toml --early $(PLACED) ) > $$early_log 2>&1 & \
	  early=$$!; \
	  echo "CI step early-signoff started beside the floorplan check ($$early_log)"; \
	  step check-floorplan $(MAKE) --no-print-directory check-floorplan; \
	  if wait $$early; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  cat $$early_log; \
	else \
	  failed=$$((failed + 2)); echo "CI steps early-signoff and check-floorplan not run: no placed design"; \
	fi; \
	if wait $$checks; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	cat $$checks_log; \
	echo "CI: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The whole build from a clean checkout, the sign-off command and the
# project's own checks; every check runs, and the last line counts them.
# RECORD=1 renews runs/signoff.csv from this run.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS  = -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record)

# The sign-off command runs in the background while the project checks and
# the timing views, which read only the final database, run one after the
# other beside it; the views' static drop waits for its power file.
signoff: final
	@passed=0; failed=0; \
	step() { \
	  name=$$1; shift; echo "SIGNOFF step $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "SIGNOFF step $$name passed"; \
	  else failed=$$((failed + 1)); echo "SIGNOFF step $$name FAILED"; fi; \
	}; \
	log=$(FLOW_DIR)/signoff_$(VARIANT).log; \
	echo "SIGNOFF step signoff (log $$log)"; \
	( set -o pipefail; signoff run signoff/amvr.toml $(SIGNOFF_ARGS) 2>&1 | tee $$log >/dev/null ) & sign=$$!; \
	step check-final $(MAKE) --no-print-directory check-final; \
	step check-gds-layers $(MAKE) --no-print-directory check-gds-layers; \
	step fourstate $(MAKE) --no-print-directory fourstate; \
	step scan-shift $(MAKE) --no-print-directory scan-shift; \
	step views-timing $(MAKE) --no-print-directory views-timing; \
	if wait $$sign; then passed=$$((passed + 1)); echo "SIGNOFF step signoff passed"; \
	else failed=$$((failed + 1)); echo "SIGNOFF step signoff FAILED"; fi; \
	tail -n 40 $$log; \
	step views-ir $(MAKE) --no-print-directory views-ir; \
	step views-check env STEP=check VIEWS=$(VIEWS_DIR) tclsh scripts/views.tcl; \
	echo "make signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean-flow:
	rm -rf $(FLOW_DIR)
