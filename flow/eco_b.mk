# ============================================================================
# eco_b.mk : revision B timing ECO and hand-off views
# ============================================================================

BUILD_B     := build/mju_b
FINAL_B     := $(BUILD_B)/final/6_final.odb
FINAL_B_DEF := $(BUILD_B)/final/6_final.def
VIEWS_B     := $(BUILD_B)/views
B_FUNC_SDC  := constraints/mju_b_func.sdc
B_SHIFT_SDC := constraints/mju_b_shift.sdc
OPENROAD_B  := BUILD_DIR=$(abspath $(BUILD_B)) $(OPENROAD)

# step_b NAME, COMMAND: as step, logged to $(BUILD_B)/NAME.log
define step_b
	@mkdir -p $(BUILD_B); start=$$SECONDS; if $(2) > $(BUILD_B)/$(1).log 2>&1; then \
	  echo "$(1): $$((SECONDS - start)) s"; \
	else tail -n 20 $(BUILD_B)/$(1).log; echo "$(1): failed, see $(BUILD_B)/$(1).log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# ECO on revision A's routed database
# ----------------------------------------------------------------------------

# The router report of A's repair stage names the nets that kept a marker,
# which the ECO routes again.
$(BUILD_B)/eco_b.stamp: $(FINAL) FORCE
	$(call stamp,$(FINAL) $(BUILD)/eco_drc.rpt flow/eco_b.tcl flow/spef.tcl $(COMMON) $(B_FUNC_SDC) $(FUNC_SDC) /opt/signoff/sdc.tcl,)

$(BUILD_B)/eco_b.odb: $(BUILD_B)/eco_b.stamp
	$(call step_b,eco_b,$(DRT_LOCK) env START=$(abspath $(FINAL)) START_DRC=$(abspath $(BUILD)/eco_drc.rpt) $(OPENROAD_B) flow/eco_b.tcl)
	@grep '^eco_b:' $(BUILD_B)/eco_b.log

# Setup on the routed wires, by Vt swaps alone
$(BUILD_B)/eco_b_setup.stamp: $(BUILD_B)/eco_b.odb FORCE
	$(call stamp,$(BUILD_B)/eco_b.odb flow/eco_b_setup.tcl flow/spef.tcl $(COMMON) $(B_FUNC_SDC) $(FUNC_SDC),)

$(FINAL_B) $(FINAL_B_DEF) &: $(BUILD_B)/eco_b_setup.stamp
	$(call step_b,eco_b_setup,$(OPENROAD_B) flow/eco_b_setup.tcl)
	@grep '^eco_b_setup:' $(BUILD_B)/eco_b_setup.log

.PHONY: eco-b
eco-b: $(FINAL_B)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(BUILD_B)/gds.stamp: $(FINAL_B) FORCE
	$(call stamp,$(FINAL_B_DEF) flow/gds.py $(GDS_LEFS) $(GDS_CELLS),$(GDS_ALLOW_EMPTY))

$(BUILD_B)/final/6_final.gds: $(BUILD_B)/gds.stamp
	$(call step_b,gds,$(PYTHON) flow/gds.py $(FINAL_B_DEF) $@ --design mju \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)')

# ----------------------------------------------------------------------------
# Netlists, abstract and parasitics
# ----------------------------------------------------------------------------

# Revision A's scripts, on the database of BUILD_DIR
$(BUILD_B)/views.stamp: $(FINAL_B) FORCE
	$(call stamp,$(FINAL_B) flow/views.tcl $(COMMON),)

$(VIEWS_B)/mju.v $(VIEWS_B)/mju_pg.v $(VIEWS_B)/mju.lef &: $(BUILD_B)/views.stamp
	$(call step_b,views,$(OPENROAD_B) flow/views.tcl)

$(BUILD_B)/spef.stamp: $(FINAL_B) FORCE
	$(call stamp,$(FINAL_B) flow/spef.tcl $(COMMON) $(ASAP7_DIR)/rcx_patterns.rules,)

$(VIEWS_B)/mju.spef: $(BUILD_B)/spef.stamp
	$(call step_b,spef,$(OPENROAD_B) flow/spef.tcl)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing model reads B's SDC with A's text in place of its source line,
# so that it can drop the driving cells.
$(BUILD_B)/mju_b_func_model.sdc: constraints/mju_b_func.sdc constraints/mju_func.sdc
	@mkdir -p $(dir $@)
	sed -e '/^source .*mju_func\.sdc/{r constraints/mju_func.sdc' -e 'd}' $< > $@

# Hand-off SDC by mode, written from B's timed final database
$(BUILD_B)/handoff_sdc_func.stamp $(BUILD_B)/handoff_sdc_shift.stamp: $(BUILD_B)/handoff_sdc_%.stamp: $(FINAL_B) $(VIEWS_B)/mju.spef FORCE
	$(call stamp,$(FINAL_B) $(VIEWS_B)/mju.spef constraints/mju_b_$*.sdc constraints/mju_$*.sdc flow/handoff_sdc.tcl $(COMMON) /opt/signoff/sdc.tcl,)

$(VIEWS_B)/mju_b_func.sdc $(VIEWS_B)/mju_b_shift.sdc: $(VIEWS_B)/mju_b_%.sdc: $(BUILD_B)/handoff_sdc_%.stamp
	$(call step_b,handoff_sdc_$*,CONFIG=mju_b MODE=$* DATABASE=$(abspath $(FINAL_B)) SPEF=$(abspath $(VIEWS_B)/mju.spef) \
	  OUTPUT=$(abspath $@) $(OPENROAD_B) flow/handoff_sdc.tcl)

.PHONY: sdc-check-b
sdc-check-b: $(VIEWS_B)/mju_b_func.sdc $(VIEWS_B)/mju_b_shift.sdc $(VIEWS_B)/mju.v $(VIEWS_B)/mju.spef
	$(call handoff_check,$(VIEWS_B),$(VIEWS_B)/mju_b_func.sdc,$(BUILD_B)/sdc_check_func.log)
	$(call handoff_check,$(VIEWS_B),$(VIEWS_B)/mju_b_shift.sdc,$(BUILD_B)/sdc_check_shift.log)

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------

MODELS_B := $(VIEWS_B)/mju_ss.lib $(VIEWS_B)/mju_tt.lib $(VIEWS_B)/mju_ff.lib

$(BUILD_B)/timing_model_ss.stamp $(BUILD_B)/timing_model_tt.stamp $(BUILD_B)/timing_model_ff.stamp: \
  $(BUILD_B)/timing_model_%.stamp: $(FINAL_B) $(VIEWS_B)/mju.spef $(BUILD_B)/mju_b_func_model.sdc FORCE
	$(call stamp,$(FINAL_B) $(VIEWS_B)/mju.spef $(BUILD_B)/mju_b_func_model.sdc flow/eco_b_model.tcl,)

$(MODELS_B): $(VIEWS_B)/mju_%.lib: $(BUILD_B)/timing_model_%.stamp
	$(call step_b,timing_model_$*,CORNER=$* $(OPENROAD_B) flow/eco_b_model.tcl)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views-b
views-b: $(BUILD_B)/final/6_final.gds $(VIEWS_B)/mju.v $(VIEWS_B)/mju_pg.v $(VIEWS_B)/mju.lef \
  $(VIEWS_B)/mju.spef $(MODELS_B) $(VIEWS_B)/mju_b_func.sdc $(VIEWS_B)/mju_b_shift.sdc sdc-check-b

# ----------------------------------------------------------------------------
# Own checks of revision B
# ----------------------------------------------------------------------------

# The target script with B's constraints and 90 ps transition limit, on A's
# floorplan, which B keeps
.PHONY: targets-b
targets-b: $(FINAL_B) $(VIEWS_B)/mju.spef $(BUILD)/floorplan.odb
	CONFIG=mju_b SLEW_LIMIT=90 DATABASE=$(FINAL_B) FLOORPLAN=$(BUILD)/floorplan.odb SPEF=$(VIEWS_B)/mju.spef \
	  $(OPENROAD_B) scripts/targets.tcl 2>&1 | tee $(BUILD_B)/targets.log

# The ECO adds cells on scan paths, so B's chains are shifted again
.PHONY: scan-shift-b
scan-shift-b: $(FINAL_B)
	scripts/scan_shift.sh $(BUILD_B)/final/6_final.v $(abspath $(BUILD_B))/scan_shift 2>&1 | tee $(BUILD_B)/scan_shift.log
