FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lowick_chip/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/lowick_chip/base
THREADS = 8

export TMPDIR = /tmp
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(THREADS)
OPENROAD = openroad -exit -no_init -threads $(THREADS)

.PHONY: synth size floorplan place place-report place-picture cts route gds ci-flow check-floorplan early clean-flow

# FLOW STAGES
synth:
	$(ORFS) synth

size: synth $(FLOW_WORK)/lowick_chip_size.mk

$(FLOW_WORK)/lowick_chip_size.mk: $(FLOW_RESULTS)/1_synth.odb flow/size_die.tcl flow/plan.tcl
	$(OPENROAD) flow/size_die.tcl

floorplan: size
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory place-report

place-report:
	LOWICK_SDC=flow/constraints/func.sdc $(OPENROAD) flow/place_report.tcl

place-picture:
	openroad -python -exit -no_init flow/snapshot.py $(FLOW_RESULTS)/3_place.odb runs/flow_placed.png

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# CHECKS
ci-flow: place check-floorplan

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

early:
	signoff run signoff/lowick_chip.toml --early $(FLOW_RESULTS)/3_place.odb

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/lowick_chip_size.mk
