# Floorplan, power grid, pins, scan, placement, clock tree and routing

include tools/pnr.mk

FLOW_DIR := build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
PLACED_DEF := $(FLOW_DIR)/3_place.def
FINAL_DEF := $(FLOW_DIR)/6_final.def
FINAL_GDS := $(FLOW_DIR)/6_final.gds
FLOW_COMMON := flow/setup.tcl flow/checks.tcl $(PNR_OPTIONS_FILE) $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: floorplan place cts route final gds eco clock-report check-floorplan check-floorplan-fails flow-inputs-changed

floorplan: $(FLOW_DIR)/2_floorplan.odb

place: $(FLOW_DIR)/3_place.odb

cts: $(FLOW_DIR)/4_cts.odb

route: $(FLOW_DIR)/5_route.odb

eco: $(FLOW_DIR)/5_eco.odb

final: $(FINAL_DEF)

gds: $(FINAL_GDS)

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a list of input hashes that is rewritten only when it differs,
# through a temporary file of each make's own, since checks run side by side.
flow-inputs-changed:

define flow_stage
$(FLOW_DIR)/$(1).inputs: $(2) flow-inputs-changed
	@mkdir -p $(FLOW_LOGS)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	$(PNR_RUN) $(3) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,1_floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST),flow/floorplan.tcl))
$(eval $(call flow_stage,2_1_pdn,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb,flow/pdn.tcl))
$(eval $(call flow_stage,2_2_pins,flow/pins.tcl views/release-1.1/wpq.lef $(FLOW_COMMON) $(FLOW_DIR)/2_1_pdn.odb,flow/pins.tcl))
$(eval $(call flow_stage,2_floorplan,flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_2_pins.odb,flow/scan_swap.tcl))
$(eval $(call flow_stage,3_1_scan,flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_floorplan.odb,flow/scan_stitch.tcl))
$(eval $(call flow_stage,3_place,flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_1_scan.odb,flow/place.tcl))

$(eval $(call flow_stage,4_1_cts,flow/cts.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_place.odb,flow/cts.tcl))
$(eval $(call flow_stage,4_2_scan,flow/scan_restitch.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_1_cts.odb,flow/scan_restitch.tcl))
$(eval $(call flow_stage,4_cts,flow/cts_repair.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_2_scan.odb,flow/cts_repair.tcl))
$(eval $(call flow_stage,5_route,flow/route.tcl flow/decap.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_cts.odb,flow/route.tcl))
$(eval $(call flow_stage,5_1_insertion,flow/insertion.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_route.odb,flow/insertion.tcl))
$(eval $(call flow_stage,5_eco,flow/eco.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_1_insertion.odb,flow/eco.tcl))
$(eval $(call flow_stage,6_final,flow/finish.tcl flow/decap.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_eco.odb,flow/finish.tcl))

$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb
$(PLACED_DEF): $(FLOW_DIR)/3_place.odb
# written by the same stage, and looked at again once that has run
$(FINAL_DEF): $(FLOW_DIR)/6_final.odb
	@test -f $@

# The merge with the cells' layouts is made by the layout viewer's own reader
$(FINAL_GDS): $(FINAL_DEF) flow/stream_gds.py
	$(GDS_RUN) -r flow/stream_gds.py -rd def=$(FINAL_DEF) -rd gds=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  > $(FLOW_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_final_gds.log; exit 1; }
	@grep '^stream:' $(FLOW_LOGS)/6_final_gds.log

# Skew, insertion, stage delays and pulse widths of the tree, on the shipped
# layout unless another stage is named (make clock-report
# CLOCK_DB=build/flow/4_cts.odb). The report is written beside the database.
CLOCK_DB ?= $(RELEASE_DIR)/6_final.odb
CLOCK_OUTPUT = $(dir $(CLOCK_DB))clock_report
clock-report:
	CLOCK_DB=$(CLOCK_DB) CLOCK_PARASITICS=$(if $(filter %4_cts.odb,$(CLOCK_DB)),placement,$(CLOCK_DB:.odb=.spef)) \
	  CLOCK_REPORT=$(CLOCK_OUTPUT).rpt $(PNR_RUN) scripts/clock_report.tcl > $(CLOCK_OUTPUT).log 2>&1 \
	  || { grep -v '^read ' $(CLOCK_OUTPUT).log | tail -40; exit 1; }
	@cat $(CLOCK_OUTPUT).rpt

# The placed design against the floorplan and scan plan
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1 \
	  || { cat $(FLOW_LOGS)/check_floorplan.log | grep -v '^read '; exit 1; }
	@grep '^check_floorplan' $(FLOW_LOGS)/check_floorplan.log

# The floorplan check on a copy of the layout, and the flow's own checks on the
# floorplan's database, must fail on each planted fault
check-floorplan-fails: $(PLACED_DEF)
	PNR_RUN="$(PNR_RUN)" bash tests/check_floorplan_fails.sh $(PLACED_DEF)
	PNR_RUN="$(PNR_RUN)" bash tests/flow_checks_fail.sh
