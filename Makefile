FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lowick_chip/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/lowick_chip/base
THREADS = 8

export TMPDIR = /tmp
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(THREADS)
OPENROAD = openroad -exit -no_init -threads $(THREADS)

.PHONY: synth size floorplan place place-report place-picture cts route gds route-picture ci-flow check-floorplan early \
  signoff clean-flow

# FLOW STAGES
synth:
	$(ORFS) synth

size: synth $(FLOW_WORK)/lowick_chip_size.mk

$(FLOW_WORK)/lowick_chip_size.mk: $(FLOW_RESULTS)/1_synth.odb flow/size_die.tcl flow/plan.tcl
	FLOW_WORK=$(FLOW_WORK) $(OPENROAD) flow/size_die.tcl

floorplan: size
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory place-report

place-report:
	FLOW_WORK=$(FLOW_WORK) LOWICK_SDC=flow/constraints/func.sdc $(OPENROAD) flow/place_report.tcl

place-picture:
	openroad -python -exit -no_init flow/snapshot.py $(FLOW_RESULTS)/3_place.odb runs/flow_placed.png

cts: place
	$(ORFS) cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair

route: cts
	$(ORFS) route

# The seal ring and the fill go into the GDS alone. The kit's Activ fill is replaced by flow/fill.py.
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_SIDE = $(shell awk '/DIE_AREA/ {print $$6}' $(FLOW_WORK)/lowick_chip_size.mk)

gds: route
	$(ORFS) finish
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
	  -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FLOW_RESULTS)/6_2_seal.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(FLOW_RESULTS)/6_3_metal_fill.gds \
	  $(FLOW_RESULTS)/6_2_seal.gds
	klayout -zz -r flow/fill.py -rd input=$(FLOW_RESULTS)/6_3_metal_fill.gds -rd output=$(FLOW_RESULTS)/lowick_chip.gds \
	  -rd size=$(FLOW_WORK)/lowick_chip_size.mk -rd plan=flow/plan.tcl

route-picture:
	klayout -zz -r flow/gds_picture.py -rd gds=$(FLOW_RESULTS)/lowick_chip.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd out=runs/route_r1.png

# CHECKS
ci-flow: place check-floorplan

check-floorplan:
	FLOORPLAN_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

early:
	signoff run signoff/lowick_chip.toml --early $(FLOW_RESULTS)/3_place.odb

# FULL SIGN-OFF
signoff: gds
	signoff run signoff/lowick_chip.toml -D work=$(FLOW_WORK) --out $(FLOW_WORK)/signoff_full

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/lowick_chip_size.mk

# MODEL AND VECTORS
.PHONY: constants vectors model-check bench ci ci-signoff

constants:
	python3 model/gen_constants.py

vectors:
	python3 model/gen_vectors.py

model-check:
	python3 model/test_model.py

# SIGN-OFF OF THE FUNCTION
bench:
	signoff run signoff/lowick_chip.toml --only lock,design,bench --out build/signoff/bench

ci-signoff:
	signoff run signoff/lowick_chip.toml --only lock,design,bench,mutants --out build/signoff/ci

# CONTINUOUS INTEGRATION
ci: model-check check-pinmap ci-signoff ci-flow reset-xcheck early

# PROJECT CHECKS
.PHONY: reset-xcheck
reset-xcheck:
	scripts/reset_xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: pinmap check-pinmap
pinmap:
	python3 scripts/gen_pinmap.py

check-pinmap:
	python3 scripts/check_pinmap.py
