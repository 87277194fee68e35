DESIGN := prescot_dsf
BUILD ?= build
RTL_DIR ?= rtl
THREADS ?= 8
SDC_FILE ?= constraints/func.sdc

OUT := $(BUILD)/$(DESIGN)
SYNTH := $(OUT)/synth
PNR := $(OUT)/pnr
LOGS := $(OUT)/logs

# RELEASES
# Release 1.0 is the flow from rtl/ to GDS. Release 1.1 is the port scheduler's
# functional ECO (eco/) on release 1.0's final database, in a build folder of
# its own. VERSION selects the release that sign-off, the own checks and the
# views judge.
VERSION ?= 1.0
OUT_1V1 := $(BUILD)/$(DESIGN)_1v1
SYNTH_1V1 := $(OUT_1V1)/synth
PNR_1V1 := $(OUT_1V1)/pnr
FINAL_1V1 := $(OUT_1V1)/final
ifeq ($(VERSION),1.1)
JUDGED := $(OUT_1V1)
SIGNOFF_CONFIG := signoff/prescot_dsf_1v1.toml
export DESIGN_FILE := eco/design.json
else ifeq ($(VERSION),1.0)
JUDGED := $(OUT)
SIGNOFF_CONFIG := signoff/prescot_dsf.toml
export DESIGN_FILE := design.json
else
$(error VERSION is 1.0 or 1.1, not $(VERSION))
endif
SETUP := flow/prescot_dsf/setup.tcl
LIBRARY := $(wildcard flow/lib/*.tcl)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp
export THREADS
export SDC_FILE
export FLOW_DIR := $(PNR)
export SYNTH_NETLIST := $(SYNTH)/$(DESIGN).v

# Each stage logs to its own file and appends its run time to times.txt.
define run_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS)/$(1).log; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; \
	exit $$status
endef

.PHONY: check-outline-fault synth floorplan place cts route final picture signoff $(OWN_CHECKS) check-stamp-fault ci-place check-floorplan check-floorplan-fault check-scan-chains-fault check-scan-lockup-fault clean ci ci-model ci-function ci-own ci-early

# SYNTHESIS
synth: $(SYNTH)/$(DESIGN).v

$(SYNTH)/$(DESIGN).v: $(wildcard $(RTL_DIR)/*.sv) flow/synth.tcl $(SETUP)
	@mkdir -p $(SYNTH)
	$(call run_stage,1_synth,RTL_DIR=$(RTL_DIR) SYNTH_DIR=$(SYNTH) yosys -c flow/synth.tcl)

# FLOORPLAN, SCAN AND POWER GRID
floorplan: $(PNR)/2_floorplan.odb

$(PNR)/2_floorplan.odb: $(SYNTH)/$(DESIGN).v $(SDC_FILE) flow/prescot_dsf/floorplan.tcl \
    flow/prescot_dsf/pins.tcl flow/prescot_dsf/pdn.tcl $(SETUP) $(LIBRARY)
	@mkdir -p $(PNR)
	$(call run_stage,2_floorplan,openroad -no_init -exit flow/prescot_dsf/floorplan.tcl)

# The floorplan must refuse a netlist that misses the frozen core's utilization.
check-outline-fault: $(SYNTH)/$(DESIGN).v
	sh tests/faults/check_outline_bad.sh $(abspath $(SYNTH)/$(DESIGN).v)

# PLACEMENT
$(PNR)/3_1_global.odb: $(PNR)/2_floorplan.odb flow/prescot_dsf/place.tcl
	$(call run_stage,3_1_global,PLACE_STEP=global openroad -no_init -exit flow/prescot_dsf/place.tcl)

place: $(PNR)/3_place.odb

$(PNR)/3_place.odb: $(PNR)/3_1_global.odb flow/prescot_dsf/place.tcl
	$(call run_stage,3_place,PLACE_STEP=detail openroad -no_init -exit flow/prescot_dsf/place.tcl)

# CLOCK TREE
cts: $(PNR)/4_cts.odb

$(PNR)/4_1_tree.odb: $(PNR)/3_place.odb flow/prescot_dsf/clock.tcl
	$(call run_stage,4_1_tree,CLOCK_STEP=tree openroad -no_init -exit flow/prescot_dsf/clock.tcl)

$(PNR)/4_2_hold.odb: $(PNR)/4_1_tree.odb
	$(call run_stage,4_2_hold,CLOCK_STEP=fast openroad -no_init -exit flow/prescot_dsf/clock.tcl)

$(PNR)/4_3_shift.odb: $(PNR)/4_2_hold.odb constraints/shift.sdc
	$(call run_stage,4_3_shift,CLOCK_STEP=shift openroad -no_init -exit flow/prescot_dsf/clock.tcl)

$(PNR)/4_cts.odb: $(PNR)/4_3_shift.odb
	$(call run_stage,4_cts,CLOCK_STEP=slow openroad -no_init -exit flow/prescot_dsf/clock.tcl)

# ROUTING
route: $(PNR)/5_route.odb

$(PNR)/5_1_grt.odb: $(PNR)/4_cts.odb flow/prescot_dsf/route.tcl
	$(call run_stage,5_1_grt,ROUTE_STEP=global openroad -no_init -exit flow/prescot_dsf/route.tcl)

$(PNR)/5_route.odb: $(PNR)/5_1_grt.odb flow/prescot_dsf/route.tcl
	$(call run_stage,5_route,ROUTE_STEP=detail openroad -no_init -exit flow/prescot_dsf/route.tcl)

# FINAL DATABASE, NETLIST AND GDS
# KLayout finds the LEFs of its technology file relative to the DEF, so the
# technology file is written into the DEF's folder. The SRAM bit-cell kit
# cells are empty in the kit's own GDS as well, so the stream allows them empty.
FINAL_1V0 := $(OUT)/final
FINAL := $(JUDGED)/final
export FINAL_DIR := $(FINAL)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/lef/$(macro).lef)
STREAM_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/gds/$(macro).gds)

final: $(FINAL_1V0)/$(DESIGN).gds

# ECO ON EXTRACTED PARASITICS
$(PNR)/5_3_eco.odb: $(PNR)/5_route.odb flow/prescot_dsf/eco.tcl
	$(call run_stage,5_3_extract,ECO_STEP=extract openroad -no_init -exit flow/prescot_dsf/eco.tcl)
	$(call run_stage,5_3_eco,ECO_STEP=repair openroad -no_init -exit flow/prescot_dsf/eco.tcl)

# Hold at the fast corner on the wires of that ECO
$(PNR)/5_4_hold.odb: $(PNR)/5_3_eco.odb flow/prescot_dsf/eco.tcl
	$(call run_stage,5_4_extract,ECO_STEP=extract_fast openroad -no_init -exit flow/prescot_dsf/eco.tcl)
	$(call run_stage,5_4_hold,ECO_STEP=hold openroad -no_init -exit flow/prescot_dsf/eco.tcl)

# Hold in shift mode at the fast corner on the wires of both rounds
$(PNR)/5_5_shift.odb: $(PNR)/5_4_hold.odb flow/prescot_dsf/eco.tcl constraints/shift.sdc
	$(call run_stage,5_5_extract,ECO_STEP=extract_shift openroad -no_init -exit flow/prescot_dsf/eco.tcl)
	$(call run_stage,5_5_shift,ECO_STEP=shift openroad -no_init -exit flow/prescot_dsf/eco.tcl)

# Delay buffers ahead of the latest clk_core sinks, removed on the shift round's wires,
# then the divided trees' scan clock delay and shift hold on the new wires
$(PNR)/5_6_clock.odb: $(PNR)/5_5_shift.odb flow/prescot_dsf/eco.tcl flow/lib/clock.tcl constraints/shift.sdc
	$(call run_stage,5_6_extract,ECO_STEP=extract_clock openroad -no_init -exit flow/prescot_dsf/eco.tcl)
	$(call run_stage,5_6_trim,ECO_STEP=clock openroad -no_init -exit flow/prescot_dsf/eco.tcl)
	$(call run_stage,5_6_extract_trim,ECO_STEP=extract_trim openroad -no_init -exit flow/prescot_dsf/eco.tcl)
	$(call run_stage,5_6_extract_fast,ECO_STEP=extract_trim_fast openroad -no_init -exit flow/prescot_dsf/eco.tcl)
	$(call run_stage,5_6_clock,ECO_STEP=clock_shift openroad -no_init -exit flow/prescot_dsf/eco.tcl)

# Slew at the SRAM inputs on the wires of every round
$(PNR)/5_7_electrical.odb: $(PNR)/5_6_clock.odb flow/prescot_dsf/eco.tcl
	$(call run_stage,5_7_extract,ECO_STEP=extract_electrical openroad -no_init -exit flow/prescot_dsf/eco.tcl)
	$(call run_stage,5_7_electrical,ECO_STEP=electrical openroad -no_init -exit flow/prescot_dsf/eco.tcl)

# ECO=0 takes the routed database to the final stage without the ECO rounds.
ECO ?= 1
export FINAL_FROM := $(if $(filter 0,$(ECO)),5_route,5_7_electrical)

$(FINAL_1V0)/$(DESIGN).odb: $(PNR)/$(FINAL_FROM).odb flow/prescot_dsf/final.tcl
	@mkdir -p $(FINAL_1V0)
	$(call run_stage,6_final,FINAL_DIR=$(FINAL_1V0) openroad -no_init -exit flow/prescot_dsf/final.tcl)

# GDS of the final folder $(1), logged as stage $(2)
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(1)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(1) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	$(call run_stage,$(2),GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/$(DESIGN).def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(1)/$(DESIGN).gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py)
endef

$(FINAL_1V0)/$(DESIGN).gds: $(FINAL_1V0)/$(DESIGN).odb
	$(call stream_gds,$(FINAL_1V0),6_gds)

# SIGN-OFF
# Every result from the RTL to the GDS, the sign-off command, the project's
# own checks and the hand-off views with their read-backs. The sign-off
# command runs beside the own checks and the views into its own log, which is
# printed when it ends; the SDC read-back needs its parasitics, so the view
# checks follow it. Each check runs even when an earlier one fails, and the
# target fails if any of them does. The run's figures are written to
# runs/signoff.csv, which the record check of later runs compares with; set
# SIGNOFF_RECORD empty to leave that file alone. RELEASE=1 runs the command
# with the release bars, which compare the figures with runs/signoff.csv and
# may not write it, so a release records nothing.
SIGNOFF_OUT ?= $(JUDGED)/signoff/full
SIGNOFF_LOG := $(JUDGED)/signoff/full.log
RELEASE ?= 0
SIGNOFF_RELEASE := $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_RECORD ?= $(if $(filter 1,$(RELEASE)),,--record)
OWN_CHECKS := check-clocks check-scan check-fourstate check-divider check-stamp check-final-floorplan check-tm2

# Make passes no -o to a sub-make, so on a build carried from another run the
# own checks and views would rebuild files that the top make holds old. HOLD
# names those files once more for the sub-makes.
SUBMAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(HOLD))

signoff: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; \
	( signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(SIGNOFF_OUT) \
	    $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) > $(SIGNOFF_LOG) 2>&1; \
	  echo $$? > $(SIGNOFF_LOG).status ) & \
	for check in $(OWN_CHECKS); do \
	  $(SUBMAKE) $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	$(SUBMAKE) views || { echo "FAILED: views"; status=1; }; \
	wait; \
	echo "=== signoff run"; cat $(SIGNOFF_LOG); echo "=== signoff run"; \
	[ "$$(cat $(SIGNOFF_LOG).status 2>/dev/null)" = 0 ] || { echo "FAILED: signoff run"; status=1; }; \
	$(SUBMAKE) check-views || { echo "FAILED: check-views"; status=1; }; \
	$(SUBMAKE) picture || { echo "FAILED: picture"; status=1; }; \
	exit $$status

# The clock check extracts the routed database itself, one session a corner.
check-clocks: $(FINAL)/$(DESIGN).odb
	@status=0; \
	for mode in func shift; do \
	  ODB=$(FINAL)/$(DESIGN).odb SDC=constraints/$$mode.sdc MODE=$$mode CORNER="slow typ fast" \
	    openroad -no_init -exit scripts/check_clocks.tcl 2>&1 | grep -v '^\[' || status=1; \
	done; \
	exit $$status

check-scan: $(FINAL)/$(DESIGN).gds
	bash tests/run_scan_shift.sh $(FINAL)/$(DESIGN).v

# The scan check must fail on a chain cut at a scan input and on a fork.
check-scan-fault: $(FINAL)/$(DESIGN).gds
	bash tests/faults/check_scan_bad.sh $(FINAL)/$(DESIGN).v

check-fourstate: $(FINAL)/$(DESIGN).gds
	bash tests/run_fourstate.sh $(FINAL)/$(DESIGN).v

check-divider:
	bash tests/run_divider_first_rise.sh

# Every SYNC's stamp to pin latency, at most 18 clk_core cycles (R1)
check-stamp:
	bash tests/run_stamp_latency.sh

check-stamp-fault:
	bash tests/faults/check_stamp_bad.sh

check-final-floorplan: $(FINAL)/$(DESIGN).odb
	$(SUBMAKE) check-floorplan CHECK_DB=$(FINAL)/$(DESIGN).odb

check-tm2: $(FINAL)/$(DESIGN).gds
	python3 scripts/check_tm2.py $(FINAL)/$(DESIGN).gds

CHECK_DB ?= $(PNR)/3_place.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) START_DB=$(PNR)/2_1_floorplan.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy in which one bank is turned by 180 degrees.
check-floorplan-fault: $(PNR)/3_place.odb
	@mkdir -p $(OUT)/fault
	SOURCE_DB=$(PNR)/3_place.odb DAMAGED_DB=$(OUT)/fault/damaged.odb \
	  openroad -no_init -exit scripts/damage_floorplan.tcl
	@if CHECK_DB=$(OUT)/fault/damaged.odb START_DB=$(PNR)/2_1_floorplan.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(OUT)/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a damaged database"; exit 1; \
	fi
	@grep 'FAIL macro.orientation' $(OUT)/fault/check.log
	@echo "check_floorplan failed on the damaged copy, as it must"

# The chain items must fail on the globally placed database, whose scan
# flops are not stitched yet.
check-scan-chains-fault: $(PNR)/3_1_global.odb
	@mkdir -p $(OUT)/fault
	@if CHECK_DB=$(PNR)/3_1_global.odb START_DB=$(PNR)/2_1_floorplan.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(OUT)/fault/unstitched.log 2>&1; then \
	  echo "check_floorplan passed a database without scan chains"; exit 1; \
	fi
	@grep 'FAIL scan.chain0' $(OUT)/fault/unstitched.log
	@grep 'FAIL scan.stitched' $(OUT)/fault/unstitched.log
	@echo "check_floorplan failed on the unstitched database, as it must"

# The lockup items must fail on a copy of the placed database in which one
# lockup latch is bypassed.
check-scan-lockup-fault: $(PNR)/3_place.odb
	@mkdir -p $(OUT)/fault
	SOURCE_DB=$(PNR)/3_place.odb DAMAGED_DB=$(OUT)/fault/lockup_bypassed.odb \
	  openroad -no_init -exit scripts/damage_scan.tcl
	@if CHECK_DB=$(OUT)/fault/lockup_bypassed.odb START_DB=$(PNR)/2_1_floorplan.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(OUT)/fault/lockup.log 2>&1; then \
	  echo "check_floorplan passed a chain with a bypassed lockup latch"; exit 1; \
	fi
	@grep 'FAIL scan.lockup' $(OUT)/fault/lockup.log
	@echo "check_floorplan failed on the copy with a bypassed lockup latch, as it must"

include mk/ci.mk
include mk/eco.mk
include mk/pins.mk
include mk/views_check.mk
include mk/regress.mk
include mk/bench.mk

clean:
	rm -rf $(OUT)

# HAND-OFF VIEWS
# Each corner's timing model is written in an OpenROAD session of its own,
# because with several corners loaded the fast model gets the slow
# clock-to-output.
VIEWS := $(JUDGED)/views
export VIEWS_DIR := $(VIEWS)

include mk/views_lib.mk
include mk/handoff_sdc.mk

VIEW_CHECKS := check-views-lef check-views-netlist check-views-lib check-views-sdc
VIEW_FAULTS := check-views-lef-fault check-views-netlist-fault check-views-lib-fault \
  check-views-sdc-fault check-views-pins-fault

.PHONY: views check-views

views: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).v $(VIEWS)/
	$(SUBMAKE) -j 4 $(VIEWS)/$(DESIGN).lef views-lib views-sdc views-pins

# Every read-back of the views, then each one's fault test
check-views:
	@status=0; \
	for check in $(VIEW_CHECKS) $(VIEW_FAULTS); do \
	  $(SUBMAKE) $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status
