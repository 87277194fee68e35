# BENCH REGRESSION
# Every bench run at seeds 1 to 10 under Verilator, four at a time, with the
# data wait monitor bound in. Kept out of ci and signoff.
REGRESS_DIR ?= $(OUT_1V1)/regress
REGRESS_DESIGN ?= eco/design.json

.PHONY: regress regress-fault

regress:
	REGRESS_DESIGN=$(REGRESS_DESIGN) bash tests/regress.sh $(REGRESS_DIR)

regress-fault:
	bash tests/faults/check_regress_bad.sh
