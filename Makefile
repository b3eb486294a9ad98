FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lowick_chip/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/lowick_chip/base
THREADS = 8

export TMPDIR = /tmp
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(THREADS)
OPENROAD = openroad -exit -no_init -threads $(THREADS)

.PHONY: synth size floorplan place place-report place-picture cts route eco gds route-picture ci-flow check-floorplan \
  check-floorplan-final early signoff clean-flow

# FLOW STAGES
synth:
	$(ORFS) synth

# The outline is fixed in flow/outline.mk, and the size report gives the utilization that synthesis leaves in it.
OUTLINE = flow/outline.mk

size: synth
	FLOW_WORK=$(FLOW_WORK) $(OPENROAD) flow/size_die.tcl | tee $(FLOW_REPORTS)/lowick_size.rpt

floorplan: size
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory place-report

place-report:
	FLOW_WORK=$(FLOW_WORK) LOWICK_SDC=flow/constraints/func.sdc $(OPENROAD) flow/place_report.tcl

place-picture:
	openroad -python -exit -no_init flow/snapshot.py $(FLOW_RESULTS)/3_place.odb runs/flow_placed.png

# The shift repair rewrites 4_cts.odb once after each new tree; its stamp keeps later stages from running it again.
cts: place
	$(ORFS) cts
	@if [ ! -f $(FLOW_RESULTS)/4_2_shift_repair.stamp ] || [ $(FLOW_RESULTS)/4_1_cts.odb -nt $(FLOW_RESULTS)/4_2_shift_repair.stamp ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair && \
	  touch $(FLOW_RESULTS)/4_2_shift_repair.stamp; \
	fi

route: cts
	$(ORFS) route

# The repair on extracted wires runs once on each new routed database, which is kept beside the result.
eco: route
	@if [ ! -f $(FLOW_RESULTS)/5_4_eco.stamp ] || [ $(FLOW_RESULTS)/5_3_fillcell.odb -nt $(FLOW_RESULTS)/5_4_eco.stamp ]; then \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_3_route_before_eco.odb && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  touch $(FLOW_RESULTS)/5_4_eco.stamp; \
	fi

# The seal ring and the fill go into the GDS alone. The kit's Activ fill is replaced by flow/fill.py.
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_SIDE = $(shell awk '/DIE_AREA/ {print $$6}' $(OUTLINE))

gds: eco
	$(ORFS) finish
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
	  -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FLOW_RESULTS)/6_2_seal.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(FLOW_RESULTS)/6_3_metal_fill.gds \
	  $(FLOW_RESULTS)/6_2_seal.gds
	klayout -zz -r flow/fill.py -rd input=$(FLOW_RESULTS)/6_3_metal_fill.gds -rd output=$(FLOW_RESULTS)/lowick_chip.gds \
	  -rd size=$(OUTLINE) -rd plan=flow/plan.tcl

PICTURE = runs/route_r4.png
route-picture:
	klayout -zz -r flow/gds_picture.py -rd gds=$(FLOW_RESULTS)/lowick_chip.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd out=$(PICTURE)

# CHECKS
ci-flow: place check-floorplan

check-floorplan:
	FLOORPLAN_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-final:
	FLOORPLAN_ODB=$(FLOW_RESULTS)/6_final.odb FLOORPLAN_FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl

early:
	signoff run signoff/lowick_chip.toml --early $(FLOW_RESULTS)/3_place.odb

# FULL SIGN-OFF
# Every stage from synthesis, the sign-off command and the project's checks, with the time each took.
signoff:
	FLOW_WORK=$(FLOW_WORK) THREADS=$(THREADS) scripts/make_signoff.sh

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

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
	signoff run signoff/lowick_chip.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# FORMAL
FORMAL_WORK = build/formal

.PHONY: formal
formal:
	sby -f -d $(FORMAL_WORK)/hist_select tests/formal/hist_select.sby

# CONTINUOUS INTEGRATION
ci: model-check eco-model-check check-pinmap formal ci-signoff eco-ci-signoff ci-flow reset-xcheck early

# PROJECT CHECKS
.PHONY: reset-xcheck
reset-xcheck:
	scripts/reset_xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: scan-shift
scan-shift:
	scripts/scan_shift.sh $(FLOW_RESULTS)

# LAYOUT CHECKS
SIGNOFF_OUT = $(FLOW_WORK)/signoff_full
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: check-keepout check-keepout-self-test check-current check-current-case clock-report
check-keepout:
	python3 scripts/check_keepout.py $(FLOW_RESULTS)/lowick_chip.gds $(OUTLINE)

# TM2.bR on the final GDS, as the kit's rule states it, after the check has failed on a case that breaks it.
.PHONY: check-tm2-space
check-tm2-space:
	python3 scripts/check_tm2_space.py $(FLOW_RESULTS)/lowick_chip.gds --cases $(FLOW_REPORTS)/tm2_space_cases

check-keepout-self-test:
	python3 scripts/check_keepout.py $(FLOW_RESULTS)/lowick_chip.gds $(OUTLINE) \
	  --self-test $(FLOW_REPORTS)/keepout_self_test

check-current:
	python3 scripts/check_current_density.py $(SIGNOFF_OUT)/ir $(TECH_LEF) --odb $(SIGNOFF_OUT)/layout/final.odb \
	  --work $(FLOW_REPORTS)

check-current-case:
	python3 tests/cases/gen_current_cases.py
	! python3 scripts/check_current_density.py tests/cases/current_over $(TECH_LEF) --work $(FLOW_REPORTS)

clock-report:
	FLOW_WORK=$(FLOW_WORK) $(OPENROAD) scripts/clock_report.tcl

.PHONY: pinmap check-pinmap
pinmap:
	python3 scripts/gen_pinmap.py

check-pinmap:
	python3 scripts/check_pinmap.py

# PIN MAP TIMING AND POWER REPORT
# Both read a sign-off run's output, named by SIGNOFF_RUN, for example
# make pinmap-timing SIGNOFF_OUT=build/flow/signoff_full SIGNOFF_RUN=R5
SIGNOFF_RUN ?= R4
PINMAP_WORK = build/pinmap_timing
IO_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef

.PHONY: pinmap-timing power-report
pinmap-timing:
	python3 scripts/pinmap_timing.py $(SIGNOFF_OUT) --work $(PINMAP_WORK) --threads 2
	python3 scripts/gen_pinmap.py --timing $(PINMAP_WORK) --run $(SIGNOFF_RUN)
	python3 scripts/check_pinmap.py

power-report:
	python3 scripts/power_report.py $(SIGNOFF_OUT) --run $(SIGNOFF_RUN) --pictures runs --tech-lef $(TECH_LEF) \
	  --io-lef $(IO_LEF)

# HANDOFF
HANDOFF = build/handoff

.PHONY: handoff
handoff:
	FLOW_RESULTS=$(FLOW_RESULTS) SIGNOFF_OUT=$(SIGNOFF_OUT) HANDOFF=$(HANDOFF) scripts/handoff.sh

# RELEASE 1.2 (ECO)
# The floor rule and the pair rule as patches in eco/ on a copy of the release's RTL, bench and vectors, checked by
# the model and by its own sign-off configuration.
ECO_WORK = build/eco1

.PHONY: eco-tree eco-vectors-patch eco-model-check eco-bench eco-ci-signoff
eco-tree:
	ECO_SRC=$(ECO_WORK)/src scripts/eco_tree.sh

eco-vectors-patch:
	scripts/eco_vectors_patch.sh

eco-model-check: eco-tree
	NFC_ECO_VECTORS=$(ECO_WORK)/src/tests/cases python3 model/test_model.py

eco-bench: eco-tree
	signoff run signoff/lowick_chip-eco1.toml --only lock,design,bench --out build/signoff/eco1-bench

# Mutants and coverage of the patched copy run in its full sign-off under make signoff.
eco-ci-signoff: eco-tree
	signoff run signoff/lowick_chip-eco1.toml --only lock,design,bench --out build/signoff/eco1-ci

# RELEASE 1.2 LAYOUT
# Both rules go into a copy of the release's final database, with each stage's time in
# $(ECO_WORK)/stage_times.txt. FLOW_WORK names the release's flow folder, which the ECO reads and never writes.
ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(THREADS)
ECO_RESULTS = $(ECO_WORK)/flow/results/ihp-sg13g2/lowick_chip/eco1

.PHONY: eco1 eco1-synth eco1-gds eco1-check-floorplan
eco1:
	FLOW_WORK=$(FLOW_WORK) ECO_WORK=$(ECO_WORK) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) scripts/eco1.sh

eco1-synth: eco-tree
	$(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK)/synth VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_FILES))" synth

eco1-gds:
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
	  -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_RESULTS)/6_2_seal.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(ECO_RESULTS)/6_3_metal_fill.gds \
	  $(ECO_RESULTS)/6_2_seal.gds
	klayout -zz -r flow/fill.py -rd input=$(ECO_RESULTS)/6_3_metal_fill.gds -rd output=$(ECO_RESULTS)/lowick_chip.gds \
	  -rd size=$(OUTLINE) -rd plan=flow/plan.tcl

eco1-check-floorplan:
	FLOORPLAN_ODB=$(ECO_RESULTS)/6_final.odb FLOORPLAN_FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl

# Release 1.2's hand-off views from the ECO's database and its sign-off run, each read back, and the strict antenna
# deck with its trace on the ECO's GDS.
ECO_REPORTS = $(ECO_WORK)/flow/reports/ihp-sg13g2/lowick_chip/eco1
.PHONY: eco1-handoff eco1-antenna-strict
eco1-handoff:
	$(MAKE) --no-print-directory handoff FLOW_RESULTS=$(ECO_RESULTS) SIGNOFF_OUT=$(ECO_WORK)/signoff_full \
	  HANDOFF=build/handoff-1.2

eco1-antenna-strict:
	$(MAKE) --no-print-directory antenna-strict antenna-trace FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS)

# CHECKS BEYOND SIGN-OFF
# The kit's extra DRC rules (over an hour on this die) and a stricter antenna deck, on the final GDS. DRC_TABLES
# runs only the kit's tables that it names, such as topmetal2, into drc_extra_tables.
.PHONY: drc-extra antenna-strict
drc-extra:
	scripts/drc_extra.sh $(FLOW_RESULTS)/lowick_chip.gds $(FLOW_REPORTS)/drc_extra$(if $(DRC_TABLES),_tables) $(THREADS) \
	  "$(DRC_TABLES)"

antenna-strict:
	scripts/antenna_strict.sh $(FLOW_RESULTS)/lowick_chip.gds $(FLOW_REPORTS)/antenna_strict

# Each strict-deck marker traced to its pin, net and the wires that make its ratio.
.PHONY: antenna-trace
antenna-trace:
	openroad -python -no_init -threads 2 scripts/antenna_trace.py $(FLOW_REPORTS)/antenna_strict/antenna.lyrdb \
	  $(FLOW_RESULTS)/6_final.odb
