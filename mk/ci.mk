# CONTINUOUS INTEGRATION
# The README's test command. The model test, the function checks, the own
# simulations and the flow run side by side, each in a make of its own that
# writes build/prescot_dsf/ci/PART.log. A log is printed whole when its part
# ends, and the run fails when any part fails.
CI_LOGS := $(OUT)/ci
CI_PARTS := ci-model-log ci-function-log ci-own-log ci-flow-log

# Threads on 15 cores. The function checks are the longest part, and the flow
# and the own simulations take the rest.
CI_FUNCTION_THREADS ?= 11
CI_FLOW_THREADS ?= 4

.PHONY: ci-flow $(CI_PARTS)

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(CI_PARTS) || status=1; \
	echo "CI parts:"; cat $(CI_LOGS)/times.txt; \
	[ $$status -eq 0 ] && echo "CI PASS" || echo "CI FAIL"; \
	exit $$status

# The lock keeps two parts that end together from printing at once.
define ci_part
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
	summary="$(1) $$verdict $$(( $$(date +%s) - start )) s"; \
	flock $(CI_LOGS)/print.lock sh -c 'echo "##### $$1"; cat "$$2"; echo "##### end of $(1)"' part "$$summary" $(CI_LOGS)/$(1).log; \
	echo "$$summary" >> $(CI_LOGS)/times.txt; \
	exit $$status
endef

ci-model-log:
	$(call ci_part,model,ci-model)

ci-function-log:
	$(call ci_part,function,ci-function THREADS=$(CI_FUNCTION_THREADS))

ci-own-log:
	$(call ci_part,own,ci-own)

ci-flow-log:
	$(call ci_part,flow,ci-flow THREADS=$(CI_FLOW_THREADS))

# PARTS
ci-model:
	python3 model/test_dsf_model.py

# The function checks judge the RTL of release 1.1, and the flow is release
# 1.0's, on which the ECO of 1.1 is made.
ci-function:
	signoff run signoff/prescot_dsf_1v1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(OUT_1V1)/signoff/function

ci-own:
	bash tests/run_divider_first_rise.sh
	bash tests/faults/check_divider_bad.sh
	DESIGN_FILE=eco/design.json bash tests/run_fourstate.sh
	bash tests/faults/check_fourstate_bad.sh
	bash tests/faults/check_queue_bad.sh

# The early run starts only after the floorplan check, so the flow's log keeps
# its order.
ci-flow:
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory ci-early

ci-early: $(PNR)/3_1_global.odb
	signoff run signoff/prescot_dsf.toml --early $(PNR)/3_1_global.odb -j $(THREADS) --out $(OUT)/signoff/early

# Synthesis through detailed placement, whose first step stitches the scan
# chains, then the floorplan, pin and scan check on the placed database, and
# the fault tests of the check and of the floorplan's utilization gate.
ci-place: $(PNR)/3_place.odb
	$(MAKE) check-floorplan CHECK_DB=$(PNR)/3_place.odb
	$(MAKE) check-floorplan-fault
	$(MAKE) check-scan-chains-fault
	$(MAKE) check-scan-lockup-fault
	$(MAKE) check-pin-order-fault
	$(MAKE) check-outline-fault
