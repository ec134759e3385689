# ============================================================================
# views.mk : GDS and hand-off views of the final database
# ============================================================================

FINAL_DB  := $(BUILD)/final/6_final.odb
FINAL_DEF := $(BUILD)/final/6_final.def
VIEWS     := $(BUILD)/views
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# step NAME, COMMAND: COMMAND logged to NAME.log and timed. Its exit status
# is kept, so a failed session stops make and shows the end of its log.
define step
	@start=$$SECONDS; if $(2) > $(BUILD)/$(1).log 2>&1; then \
	  echo "$(1): $$((SECONDS - start)) s"; \
	else tail -n 20 $(BUILD)/$(1).log; echo "$(1): failed, see $(BUILD)/$(1).log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The platform has no layout for the SRAMs, so their cells stay empty in the
# GDS, as in a stock ORFS run.
GDS_MACROS      := fakeregfile_128x64 fakeram7_256x32 fakeram_256x64
GDS_ALLOW_EMPTY := fake.*
GDS_LEFS        := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavor,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                   $(foreach macro,$(GDS_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
GDS_CELLS       := $(foreach flavor,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The final stage writes the DEF beside the database
$(BUILD)/gds.stamp: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DEF) flow/gds.py $(GDS_LEFS) $(GDS_CELLS),$(GDS_ALLOW_EMPTY))

$(BUILD)/final/6_final.gds: $(BUILD)/gds.stamp
	$(call step,gds,$(PYTHON) flow/gds.py $(FINAL_DEF) $@ --design mju \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)')

# ----------------------------------------------------------------------------
# Netlists and abstract
# ----------------------------------------------------------------------------

$(BUILD)/views.stamp: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/views.tcl $(COMMON),)

$(VIEWS)/mju.v $(VIEWS)/mju_pg.v $(VIEWS)/mju.lef &: $(BUILD)/views.stamp
	$(call step,views,$(OPENROAD) flow/views.tcl)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

$(BUILD)/spef.stamp: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/spef.tcl $(COMMON) $(ASAP7_DIR)/rcx_patterns.rules,)

$(VIEWS)/mju.spef: $(BUILD)/spef.stamp
	$(call step,spef,$(OPENROAD) flow/spef.tcl)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# VIEW_PARASITICS=placement models an unrouted database with estimated
# wires and ideal clocks.
VIEW_PARASITICS ?= extracted
MODEL_SPEF      := $(if $(filter extracted,$(VIEW_PARASITICS)),$(VIEWS)/mju.spef)
MODELS          := $(VIEWS)/mju_ss.lib $(VIEWS)/mju_tt.lib $(VIEWS)/mju_ff.lib

MODEL_SDC := $(if $(filter mju,$(CONFIG)),,$(VIEWS)/$(CONFIG)_func.sdc)

$(BUILD)/timing_model_ss.stamp $(BUILD)/timing_model_tt.stamp $(BUILD)/timing_model_ff.stamp: $(BUILD)/timing_model_%.stamp: $(FINAL_DB) $(MODEL_SPEF) $(MODEL_SDC) FORCE
	$(call stamp,$(FINAL_DB) $(MODEL_SPEF) $(MODEL_SDC) flow/timing_model.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl,$(VIEW_PARASITICS))

$(MODELS): $(VIEWS)/mju_%.lib: $(BUILD)/timing_model_%.stamp
	$(call step,timing_model_$*,CORNER=$* VIEW_PARASITICS=$(VIEW_PARASITICS) $(OPENROAD) flow/timing_model.tcl)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The hand-off SDC of each mode is written from the timed final database,
# with the port budgets' reference pins resolved, so that it reads without
# the sign-off command's at_mean_arrival.
$(BUILD)/handoff_sdc_func.stamp $(BUILD)/handoff_sdc_shift.stamp: $(BUILD)/handoff_sdc_%.stamp: $(FINAL_DB) $(VIEWS)/mju.spef FORCE
	$(call stamp,$(FINAL_DB) $(VIEWS)/mju.spef $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_sdc.tcl $(COMMON) /opt/signoff/sdc.tcl,)

$(VIEWS)/$(CONFIG)_func.sdc $(VIEWS)/$(CONFIG)_shift.sdc: $(VIEWS)/$(CONFIG)_%.sdc: $(BUILD)/handoff_sdc_%.stamp
	$(call step,handoff_sdc_$*,MODE=$* DATABASE=$(abspath $(FINAL_DB)) SPEF=$(abspath $(VIEWS)/mju.spef) \
	  OUTPUT=$(abspath $@) $(OPENROAD) flow/handoff_sdc.tcl)

# handoff_check VIEWS, SDC, LOG: the SDC read in a fresh session that has
# only the views and the kit's Liberty at SS. A warning or an error from
# the SDC fails.
define handoff_check
	@VIEWS=$(abspath $(1)) SDC=$(abspath $(2)) CORNER=ss sta -no_init -no_splash -exit -threads $(NUM_CORES) \
	  scripts/handoff_sdc_check.tcl > $(3) 2>&1 || { tail -n 5 $(3); echo "sdc-check: $(2) failed"; exit 1; }
	@sed -n '/^handoff_sdc_check: reading/,$$p' $(3) > $(3).sdc
	@grep -q '^handoff_sdc_check: read$$' $(3).sdc || { echo "sdc-check: $(3) shows no read of $(2)"; exit 1; }
	@if grep -E '^(\[(WARNING|ERROR)|Warning|Error)' $(3).sdc; then \
	  echo "sdc-check: $(2) read with warnings, see $(3)"; exit 1; fi
	@grep '^handoff_sdc_check: .* worst setup' $(3) || { echo "sdc-check: $(2) gave no slack"; exit 1; }
endef

.PHONY: sdc-check
sdc-check: $(VIEWS)/$(CONFIG)_func.sdc $(VIEWS)/$(CONFIG)_shift.sdc $(VIEWS)/mju.v $(VIEWS)/mju.spef
	$(call handoff_check,$(VIEWS),$(VIEWS)/$(CONFIG)_func.sdc,$(BUILD)/sdc_check_func.log)
	$(call handoff_check,$(VIEWS),$(VIEWS)/$(CONFIG)_shift.sdc,$(BUILD)/sdc_check_shift.log)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: gds netlist abstract spef liberty sdc views
gds:      $(BUILD)/final/6_final.gds
netlist:  $(VIEWS)/mju.v $(VIEWS)/mju_pg.v
abstract: $(VIEWS)/mju.lef
spef:     $(VIEWS)/mju.spef
liberty:  $(MODELS)
sdc:      $(VIEWS)/$(CONFIG)_func.sdc $(VIEWS)/$(CONFIG)_shift.sdc
views:    netlist abstract spef liberty sdc sdc-check
