# ============================================================================
# Makefile : Nueces-MJU implementation flow
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Configuration: mju (revision A, and B on its database) or mju_fast (the
# 1 GHz grade), each in a build folder of its own
CONFIG    ?= mju
BUILD     := build/$(CONFIG)
NUM_CORES := 8

ifeq ($(filter $(CONFIG),mju mju_fast),)
$(error CONFIG is $(CONFIG), not mju or mju_fast)
endif

export CONFIG
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(abspath $(BUILD))

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
PYTHON   := python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/$(CONFIG)_func.sdc
SHIFT_SDC := constraints/$(CONFIG)_shift.sdc
COMMON    := flow/setup.tcl

# The grade's SDC sources revision B's, which sources A's
ifeq ($(CONFIG),mju_fast)
FUNC_SDC  += constraints/mju_b_func.sdc constraints/mju_func.sdc
SHIFT_SDC += constraints/mju_b_shift.sdc constraints/mju_shift.sdc
endif

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of the inputs and settings, and is rewritten
# only when they differ from the last run.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST   := $(BUILD)/synth/1_2_yosys.v

# The platform overwrites DONT_USE_CELLS, so the list is given here. DFFHQx4
# has no scan twin. LANES on the command line overrides flow/config.mk.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(SYNTH_DIR) \
  RESULTS_DIR=$(SYNTH_DIR) \
  LOG_DIR=$(SYNTH_DIR)/logs \
  REPORTS_DIR=$(SYNTH_DIR)/reports \
  OBJECTS_DIR=$(SYNTH_DIR)/objects \
  NUM_CORES=$(NUM_CORES) \
  CONFIG=$(CONFIG) \
  $(if $(LANES),LANES=$(LANES)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk $(FUNC_SDC),LANES=$(LANES))

$(NETLIST): $(BUILD)/synth.stamp
	rm -f $(SYNTH_DIR)/clock_period.txt
	@start=$$SECONDS; $(ORFS) do-yosys-canonicalize do-yosys > $(BUILD)/synth.log 2>&1 || { tail -5 $(BUILD)/synth.log; exit 1; }; \
	  echo "synth: $$((SECONDS - start)) s"
	grep -A3 "Chip area for module" $(SYNTH_DIR)/reports/synth_stat.txt

.PHONY: synth
synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Floorplan to detailed placement (own stages)
# ----------------------------------------------------------------------------

# Detailed routing takes about 30 GB, so two never run at once on one machine
DRT_LOCK := flock /tmp/mju-drt.lock

# stage NAME, INPUT, SCRIPTS[, PREFIX]: NAME.odb from INPUT by flow/NAME.tcl
define stage
$(BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $(COMMON) $(3),)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@start=$$$$SECONDS; $(4) $(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -5 $(BUILD)/$(1).log; exit 1; }; \
	  echo "$(1): $$$$((SECONDS - start)) s"

.PHONY: $(1)
$(1): $(BUILD)/$(1).odb
endef

$(eval $(call stage,floorplan,$(NETLIST),))
$(eval $(call stage,taps,$(BUILD)/floorplan.odb,))
$(eval $(call stage,pdn,$(BUILD)/taps.odb,))
$(eval $(call stage,scan,$(BUILD)/pdn.odb,))
$(eval $(call stage,place,$(BUILD)/scan.odb,flow/timing.tcl $(FUNC_SDC)))
$(eval $(call stage,resize,$(BUILD)/place.odb,flow/timing.tcl $(FUNC_SDC)))
$(eval $(call stage,detail,$(BUILD)/resize.odb,flow/timing.tcl $(FUNC_SDC)))

# ----------------------------------------------------------------------------
# Clock tree to the final database (own stages)
# ----------------------------------------------------------------------------

$(eval $(call stage,cts,$(BUILD)/detail.odb,flow/timing.tcl flow/reference.tcl $(FUNC_SDC)))
$(eval $(call stage,postcts,$(BUILD)/cts.odb,flow/timing.tcl flow/reference.tcl flow/mirror.tcl $(FUNC_SDC)))
$(eval $(call stage,grt,$(BUILD)/postcts.odb,flow/timing.tcl flow/reference.tcl $(FUNC_SDC)))
$(eval $(call stage,route,$(BUILD)/grt.odb,flow/timing.tcl $(FUNC_SDC),$(DRT_LOCK)))
$(eval $(call stage,eco,$(BUILD)/route.odb,flow/timing.tcl flow/reference.tcl flow/spef.tcl $(FUNC_SDC),$(DRT_LOCK)))
$(eval $(call stage,swap,$(BUILD)/eco.odb,flow/timing.tcl flow/reference.tcl flow/spef.tcl $(FUNC_SDC)))

FINAL := $(BUILD)/final/6_final.odb

$(BUILD)/final.stamp: $(BUILD)/swap.odb FORCE
	$(call stamp,$(BUILD)/swap.odb flow/final.tcl $(COMMON),)

$(FINAL): $(BUILD)/final.stamp
	@start=$$SECONDS; $(OPENROAD) flow/final.tcl > $(BUILD)/final.log 2>&1 || { tail -5 $(BUILD)/final.log; exit 1; }; \
	  echo "final: $$((SECONDS - start)) s"

.PHONY: final
final: $(FINAL)

include flow/views.mk
include flow/eco_b.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The specification's targets that the sign-off command does not measure
# The grade keeps revision B's 90 ps transition limit and revision A's die
SLEW_LIMIT := $(if $(filter mju_fast,$(CONFIG)),90,120)
SLOT       := $(if $(filter mju_fast,$(CONFIG)),--any-utilization)

.PHONY: targets
targets: $(FINAL) $(VIEWS)/mju.spef $(BUILD)/floorplan.odb
	SLEW_LIMIT=$(SLEW_LIMIT) DATABASE=$(FINAL) FLOORPLAN=$(BUILD)/floorplan.odb SPEF=$(VIEWS)/mju.spef \
	  $(OPENROAD) scripts/targets.tcl 2>&1 | tee $(BUILD)/targets.log

.PHONY: scan-shift
scan-shift: $(FINAL)
	scripts/scan_shift.sh $(BUILD)/final/6_final.v $(BUILD_DIR)/scan_shift 2>&1 | tee $(BUILD)/scan_shift.log

.PHONY: four-state
four-state:
	scripts/four_state.sh $(BUILD_DIR)/four_state

# Everything from a clean checkout to GDS, then the sign-off command, which
# writes its row of runs/signoff.csv, and the project's own checks. Revision
# B's ECO, views, sign-off and own checks run beside them, logged to
# signoff_b.log, since they need only A's final database. Every check runs,
# and the target fails if any did.
.PHONY: signoff
signoff: gds views
	@failed=""; \
	{ failed_b=""; \
	  $(MAKE) --no-print-directory views-b || { echo "revision B: failed: views-b"; exit 1; }; \
	  signoff run signoff/mju_b.toml --record || failed_b="$$failed_b signoff-b"; \
	  $(MAKE) --no-print-directory targets-b    || failed_b="$$failed_b targets-b"; \
	  $(MAKE) --no-print-directory scan-shift-b || failed_b="$$failed_b scan-shift-b"; \
	  if [ -n "$$failed_b" ]; then echo "revision B: failed:$$failed_b"; exit 1; fi; \
	  echo "revision B: every check passed"; } > $(BUILD)/signoff_b.log 2>&1 & revision_b=$$!; \
	signoff run signoff/mju.toml --record || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory targets    || failed="$$failed targets"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory four-state || failed="$$failed four-state"; \
	wait $$revision_b || failed="$$failed revision-b"; \
	tail -n 60 $(BUILD)/signoff_b.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# ----------------------------------------------------------------------------
# 1 GHz grade
# ----------------------------------------------------------------------------

# The grade builds in build/mju_fast with CONFIG=mju_fast. Its sign-off
# target runs the sign-off command and the project's own checks on it.
ifeq ($(CONFIG),mju_fast)
.PHONY: signoff-fast
signoff-fast: gds views
	@failed=""; \
	signoff run signoff/mju_fast.toml --record || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory targets    || failed="$$failed targets"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory four-state || failed="$$failed four-state"; \
	if [ -n "$$failed" ]; then echo "make signoff-fast: failed:$$failed"; exit 1; fi; \
	echo "make signoff-fast: every check passed"
else
.PHONY: fast fast-views signoff-fast
fast:
	$(MAKE) --no-print-directory CONFIG=mju_fast final
fast-views:
	$(MAKE) --no-print-directory CONFIG=mju_fast gds views
signoff-fast:
	$(MAKE) --no-print-directory CONFIG=mju_fast signoff-fast
endif

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

# Setup at SS in the functional mode, as sign-off reads the SDC
.PHONY: report
report: $(BUILD)/detail.odb
	STAGE=detail $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/report.log

# Constraints, macros and supplies of a database, in both modes. An endpoint
# fails only if neither mode times it.
define check_design
	STAGE=$(1) MODE=func  $(OPENROAD) flow/check.tcl > $(BUILD)/check_$(1)_func.log 2>&1
	STAGE=$(1) MODE=shift $(OPENROAD) flow/check.tcl > $(BUILD)/check_$(1)_shift.log 2>&1
	@comm -12 <(sort $(BUILD)/check_$(1)_func.untimed) <(sort $(BUILD)/check_$(1)_shift.untimed) > $(BUILD)/check_$(1).untimed
	@if [ -s $(BUILD)/check_$(1).untimed ]; then \
	  echo "unconstrained in every mode:"; head $(BUILD)/check_$(1).untimed; exit 1; fi
	@echo "check: $(1) is constrained, its macros legal and its supplies connected"
endef

.PHONY: check
check: $(BUILD)/detail.odb
	$(call check_design,detail)

.PHONY: check-floorplan
check-floorplan: $(BUILD)/floorplan.odb $(BUILD)/detail.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/floorplan.odb $(BUILD)/detail.odb $(SLOT)

.PHONY: early
early: $(BUILD)/detail.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/detail.odb --out $(BUILD)/early

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

# The sign-off command's function checks, the model's tests and the
# four-state run, on the sources alone
.PHONY: ci-function
ci-function:
	signoff run signoff/mju.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function
	$(PYTHON) -m unittest discover -s model
	scripts/four_state.sh $(BUILD_DIR)/four_state
	$(PYTHON) scripts/check_b_limits.py signoff/mju.limits.toml signoff/mju_b.limits.toml

# The flow through global placement, then its database held to the
# constraints, the floorplan and the early sign-off
.PHONY: ci-flow
ci-flow: $(BUILD)/place.odb
	$(call check_design,place)
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/floorplan.odb $(BUILD)/place.odb $(SLOT)
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/place.odb --out $(BUILD)/early

.PHONY: ci
ci: ci-function ci-flow
	$(MAKE) --no-print-directory CONFIG=mju_fast ci-flow

.PHONY: clean
clean:
	rm -rf $(BUILD)
