# PIN ORDER AND PIN TABLE

.PHONY: check-pin-order-fault views-pins check-views-pins-fault

# The floorplan check must fail on a copy in which two bits of fwd_data trade places.
check-pin-order-fault: $(PNR)/3_place.odb
	@mkdir -p $(OUT)/fault
	SOURCE_DB=$(PNR)/3_place.odb DAMAGED_DB=$(OUT)/fault/pins_swapped.odb \
	  openroad -no_init -exit scripts/damage_pins.tcl
	@if CHECK_DB=$(OUT)/fault/pins_swapped.odb START_DB=$(PNR)/2_1_floorplan.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(OUT)/fault/pin_order.log 2>&1; then \
	  echo "check_floorplan passed a database with two pins swapped"; exit 1; \
	fi
	@grep 'FAIL pins' $(OUT)/fault/pin_order.log
	@echo "check_floorplan failed on the swapped pins, as it must"

TABLE_DB ?= $(FINAL)/$(DESIGN).odb
PIN_TABLE_CONFIGS := signoff/prescot_dsf.limits.toml $(SIGNOFF_CONFIG)

write_pin_table = TABLE_DB=$(1) TABLE_PINS=$(2).pins openroad -no_init -exit scripts/write_pin_table.tcl && \
  python3 scripts/write_pin_table.py $(2).pins $(2) $(PIN_TABLE_CONFIGS) \
  func=constraints/func.sdc shift=constraints/shift.sdc

views-pins: $(TABLE_DB)
	@mkdir -p $(VIEWS)
	$(call write_pin_table,$(TABLE_DB),$(VIEWS)/$(DESIGN)_pins.csv)

# The writer must refuse a copy in which one pin has lost its placement.
check-views-pins-fault: $(TABLE_DB)
	@mkdir -p $(JUDGED)/fault
	SOURCE_DB=$(TABLE_DB) DAMAGED_DB=$(JUDGED)/fault/pin_unplaced.odb UNPLACE_PIN=fwd_valid \
	  openroad -no_init -exit scripts/damage_pins.tcl
	@if ( $(call write_pin_table,$(JUDGED)/fault/pin_unplaced.odb,$(JUDGED)/fault/pins.csv) ) \
	    > $(JUDGED)/fault/pin_table.log 2>&1; then \
	  echo "the pin table writer passed an unplaced pin"; exit 1; \
	fi
	@grep 'FAIL pin table' $(JUDGED)/fault/pin_table.log
	@echo "the pin table writer failed on the unplaced pin, as it must"
