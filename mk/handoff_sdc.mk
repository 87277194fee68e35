# HAND-OFF SDC
# Each mode's constraints with every port budget written out as a number, so
# that the top reads them without the sign-off helper or this layout. The
# read-back times them on the final netlist against the project SDC on the
# sign-off run's parasitics.
HANDOFF_CHECK_DIR = $(JUDGED)/handoff_sdc

.PHONY: views-sdc check-views-sdc check-views-sdc-fault

views-sdc: $(FINAL)/$(DESIGN).odb
	@mkdir -p $(VIEWS)
	$(call run_stage,7_views_sdc_func,HANDOFF_MODE=func openroad -no_init -exit flow/prescot_dsf/handoff_sdc.tcl)
	$(call run_stage,7_views_sdc_shift,HANDOFF_MODE=shift openroad -no_init -exit flow/prescot_dsf/handoff_sdc.tcl)

check-views-sdc:
	HANDOFF_DIR=$(VIEWS) WORK_DIR=$(HANDOFF_CHECK_DIR) SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json ODB=$(FINAL)/$(DESIGN).odb NETLIST=$(FINAL)/$(DESIGN).v \
	  openroad -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

# The read-back must fail on a copy of the func file with one port delay removed.
check-views-sdc-fault:
	VIEWS=$(VIEWS) SIGNOFF_OUT=$(SIGNOFF_OUT) FINAL=$(FINAL) bash tests/faults/check_handoff_sdc_bad.sh
