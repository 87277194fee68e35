# HAND-OFF VIEW READ-BACKS
# The abstract is read back against the final database, and the netlist with
# each corner's SPEF and the functional constraints in a session of its own.
VIEW_CORNERS := slow typ fast
VIEW_SDC := constraints/func.sdc

.PHONY: check-views-lef check-views-lef-fault check-views-netlist check-views-netlist-fault picture

check-views-lef:
	ODB=$(FINAL)/$(DESIGN).odb LEF=$(VIEWS)/$(DESIGN).lef \
	  openroad -no_init -exit scripts/check_views_lef.tcl 2>&1 | grep -v '^\[INFO'

check-views-netlist:
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef SDC=$(VIEW_SDC) CORNER=$$corner \
	    sta -no_init -no_splash -exit scripts/check_views_netlist.tcl || status=1; \
	done; \
	exit $$status

# Each read-back must fail on damaged copies: a LEF pin removed or moved, a
# SPEF net section removed, a netlist cell renamed.
check-views-lef-fault:
	bash tests/faults/check_views_lef_bad.sh $(FINAL)/$(DESIGN).odb $(VIEWS)/$(DESIGN).lef

check-views-netlist-fault:
	bash tests/faults/check_views_netlist_bad.sh $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_slow.spef $(VIEW_SDC)

# LAYOUT PICTURE
PICTURE ?= $(if $(filter 1.1,$(VERSION)),runs/layout-1v1.png,runs/layout.png)

PICTURE_HIGHLIGHT := $(if $(filter 1.1,$(VERSION)),-rd highlight=$(FINAL)/eco_cells.txt)

picture: $(FINAL)/$(DESIGN).odb
	klayout -zz -rd layout_def=$(FINAL)/$(DESIGN).def -rd out=$(PICTURE) $(PICTURE_HIGHLIGHT) \
	  -r flow/prescot_dsf/picture.py

# CELLS BY CLASS
.PHONY: report-cells
report-cells: $(FINAL)/$(DESIGN).odb
	CELLS_DB=$(FINAL)/$(DESIGN).odb openroad -no_init -exit scripts/report_cells.tcl
