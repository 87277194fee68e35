# RELEASE 1.1: FUNCTIONAL ECO
# The 1.1 RTL is the release's with each file of eco/rtl in place of the one
# of the same name. The release's synthesis script makes its netlist, which is
# compared register by register with the release netlist, and the cones of
# the registers that differ are patched into the routed release database.
# Every stage of the ECO logs to $(OUT_1V1)/logs.
ECO_RTL := $(wildcard eco/rtl/*.sv)
RTL_1V1 := $(OUT_1V1)/rtl
ECO_SCRIPT := flow/prescot_dsf/functional_eco.tcl
ECO_LIBRARIES := --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACRO_NAMES),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef)
ECO_ENV := FLOW_DIR=$(PNR_1V1) ECO_START=$(PNR)/5_7_electrical.odb ECO_CONES=$(SYNTH_1V1)/$(DESIGN).cones.tsv
ECO_RUN := $(ECO_ENV) openroad -no_init -exit $(ECO_SCRIPT)

$(OUT_1V1)/%: private LOGS := $(OUT_1V1)/logs

.PHONY: eco synth-1v1

synth-1v1: $(SYNTH_1V1)/$(DESIGN).v

$(SYNTH_1V1)/$(DESIGN).v: $(wildcard $(RTL_DIR)/*.sv) $(ECO_RTL) flow/synth.tcl $(SETUP)
	@rm -rf $(RTL_1V1)
	@mkdir -p $(RTL_1V1) $(SYNTH_1V1)
	cp $(wildcard $(RTL_DIR)/*.sv) $(RTL_1V1)/
	cp $(ECO_RTL) $(RTL_1V1)/
	$(call run_stage,8_0_synth,RTL_DIR=$(RTL_1V1) SYNTH_DIR=$(SYNTH_1V1) yosys -c flow/synth.tcl)

# Register inputs, macro inputs and outputs whose function differs
$(SYNTH_1V1)/$(DESIGN).changed.txt: $(SYNTH)/$(DESIGN).v $(SYNTH_1V1)/$(DESIGN).v scripts/eco_cones.py \
    flow/eco_compare.tcl
	@mkdir -p $(SYNTH_1V1)/compare
	$(call run_stage,8_0_cut,python3 scripts/eco_cones.py cut $(ECO_LIBRARIES) --old $(SYNTH)/$(DESIGN).v \
	  --new $(SYNTH_1V1)/$(DESIGN).v --output $(SYNTH_1V1)/compare/release.v --gate-output $(SYNTH_1V1)/compare/eco.v)
	$(call run_stage,8_0_compare,COMPARE_DIR=$(SYNTH_1V1)/compare CHANGED=$@ yosys -c flow/eco_compare.tcl)

# The cones, cut where a release gate already drives the same function. The
# release netlist with the patch applied must then equal the 1.1 netlist at
# every register input, macro input and output port, which proves each cut.
PATCH_CHECK := $(SYNTH_1V1)/patch_check

$(SYNTH_1V1)/$(DESIGN).cones.tsv: $(SYNTH_1V1)/$(DESIGN).changed.txt
	@mkdir -p $(PATCH_CHECK)
	$(call run_stage,8_0_cones,python3 scripts/eco_cones.py cones $(ECO_LIBRARIES) --old $(SYNTH)/$(DESIGN).v \
	  --new $(SYNTH_1V1)/$(DESIGN).v --changed $< --output $@.partial \
	  --check-output $(PATCH_CHECK)/release.v --gate-output $(PATCH_CHECK)/eco.v)
	$(call run_stage,8_0_patch_check,COMPARE_DIR=$(PATCH_CHECK) CHANGED=$(PATCH_CHECK)/changed.txt \
	  yosys -c flow/eco_compare.tcl)
	@if [ -s $(PATCH_CHECK)/changed.txt ]; then \
	  echo "eco: the patched release netlist differs from the 1.1 netlist at $$(cat $(PATCH_CHECK)/changed.txt)"; \
	  exit 1; \
	fi
	mv $@.partial $@

# The patch, with placement and routing of the new cells
$(PNR_1V1)/8_0_start.slow.spef: $(PNR)/5_7_electrical.odb $(ECO_SCRIPT)
	@mkdir -p $(PNR_1V1)
	$(call run_stage,8_0_extract,ECO_STEP=extract_start $(ECO_RUN))

$(PNR_1V1)/8_1_patch.odb: $(PNR)/5_7_electrical.odb $(PNR_1V1)/8_0_start.slow.spef \
    $(SYNTH_1V1)/$(DESIGN).cones.tsv $(ECO_SCRIPT) flow/prescot_dsf/eco.tcl
	$(call run_stage,8_1_patch,ECO_STEP=patch $(ECO_RUN))

# Rounds on extracted wires: setup and slew at slow, hold at fast in func,
# hold at fast in shift
$(PNR_1V1)/8_2_setup.odb: $(PNR_1V1)/8_1_patch.odb $(ECO_SCRIPT)
	$(call run_stage,8_2_extract,ECO_STEP=extract_patch $(ECO_RUN))
	$(call run_stage,8_2_setup,ECO_STEP=setup $(ECO_RUN))

$(PNR_1V1)/8_3_hold.odb: $(PNR_1V1)/8_2_setup.odb $(ECO_SCRIPT)
	$(call run_stage,8_3_extract,ECO_STEP=extract_setup $(ECO_RUN))
	$(call run_stage,8_3_hold,ECO_STEP=hold $(ECO_RUN))

$(PNR_1V1)/8_4_shift.odb: $(PNR_1V1)/8_3_hold.odb $(ECO_SCRIPT) constraints/shift.sdc
	$(call run_stage,8_4_extract,ECO_STEP=extract_hold $(ECO_RUN))
	$(call run_stage,8_4_shift,ECO_STEP=shift $(ECO_RUN))

# Every figure on the wires of the last round, and the report of the ECO
$(PNR_1V1)/8_5_report.tsv: $(PNR_1V1)/8_4_shift.odb $(ECO_SCRIPT)
	$(call run_stage,8_5_extract,ECO_STEP=extract_shift $(ECO_RUN))
	$(call run_stage,8_5_extract_fast,ECO_STEP=extract_shift_fast $(ECO_RUN))
	$(call run_stage,8_5_check_slow,ECO_STEP=check_slow $(ECO_RUN))
	$(call run_stage,8_5_check_fast,ECO_STEP=check_fast $(ECO_RUN))
	$(call run_stage,8_5_check_shift,ECO_STEP=check_shift $(ECO_RUN))
	cat $(foreach stage,8_1_patch 8_2_setup 8_3_hold 8_4_shift 8_5_check_slow 8_5_check_fast 8_5_check_shift,\
	  $(PNR_1V1)/$(stage).eco.tsv) > $@.partial
	mv $@.partial $@
	cat $@

# FINAL DATABASE AND GDS OF RELEASE 1.1
# Release 1.0's final database and GDS are built too, since the frozen table
# of the 1.1 sign-off compares with them.
$(FINAL_1V1)/$(DESIGN).odb: $(PNR_1V1)/8_5_report.tsv flow/prescot_dsf/final.tcl $(FINAL_1V0)/$(DESIGN).gds
	@mkdir -p $(FINAL_1V1)
	$(call run_stage,8_6_final,FLOW_DIR=$(PNR_1V1) FINAL_DIR=$(FINAL_1V1) FINAL_FROM=8_4_shift \
	  openroad -no_init -exit flow/prescot_dsf/final.tcl)
	awk -F'\t' '$$1 == "added" {print $$2}' $(PNR_1V1)/8_5_cells.tsv > $(FINAL_1V1)/eco_cells.txt

$(FINAL_1V1)/$(DESIGN).gds: $(FINAL_1V1)/$(DESIGN).odb
	$(call stream_gds,$(FINAL_1V1),8_6_gds)

eco: $(FINAL_1V1)/$(DESIGN).gds

# The comparison must report exactly the register whose input gate a damaged
# copy of the release netlist changes, and the patch check must fail when the
# first cut at a release net takes a net of another function.
ECO_FAULT := $(OUT_1V1)/fault
ECO_CUT_FAULT := $(OUT_1V1)/fault_cut
.PHONY: check-eco-compare-fault check-eco-cut-fault

check-eco-compare-fault: $(SYNTH)/$(DESIGN).v
	@mkdir -p $(ECO_FAULT)
	python3 scripts/eco_cones.py damage $(ECO_LIBRARIES) --old $< --output $(ECO_FAULT)/damaged.v \
	  > $(ECO_FAULT)/expected.txt
	python3 scripts/eco_cones.py cut $(ECO_LIBRARIES) --old $< --new $(ECO_FAULT)/damaged.v \
	  --output $(ECO_FAULT)/release.v --gate-output $(ECO_FAULT)/eco.v
	COMPARE_DIR=$(ECO_FAULT) CHANGED=$(ECO_FAULT)/changed.txt yosys -q -c flow/eco_compare.tcl \
	  > $(ECO_FAULT)/compare.log 2>&1
	@if cmp -s $(ECO_FAULT)/expected.txt $(ECO_FAULT)/changed.txt; then \
	  echo "eco comparison found $$(cat $(ECO_FAULT)/expected.txt) and nothing else, as it must"; \
	else \
	  echo "eco comparison: expected $$(cat $(ECO_FAULT)/expected.txt), found $$(cat $(ECO_FAULT)/changed.txt)"; \
	  exit 1; \
	fi

check-eco-cut-fault: $(SYNTH_1V1)/$(DESIGN).changed.txt
	@mkdir -p $(ECO_CUT_FAULT)
	python3 scripts/eco_cones.py cones $(ECO_LIBRARIES) --old $(SYNTH)/$(DESIGN).v --new $(SYNTH_1V1)/$(DESIGN).v \
	  --changed $< --output $(ECO_CUT_FAULT)/cones.tsv --check-output $(ECO_CUT_FAULT)/release.v \
	  --gate-output $(ECO_CUT_FAULT)/eco.v --wrong-cut
	COMPARE_DIR=$(ECO_CUT_FAULT) CHANGED=$(ECO_CUT_FAULT)/changed.txt yosys -q -c flow/eco_compare.tcl \
	  > $(ECO_CUT_FAULT)/compare.log 2>&1
	@if [ -s $(ECO_CUT_FAULT)/changed.txt ]; then \
	  echo "eco patch check: a wrong cut shows at $$(cat $(ECO_CUT_FAULT)/changed.txt), as it must"; \
	else \
	  echo "eco patch check: a wrong cut went unnoticed"; \
	  exit 1; \
	fi
