# PPM receiver block: flow, checks and CI

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# A Python 3 with the klayout module, for the scripts that read or write GDS and the layout picture. Found by
# itself: python3 on the PATH, then the kit tools' Python; PYTHON_EXE in the environment or on the command
# line overrides it. If none is found, only the targets that need it stop, with this message.
ifeq ($(origin PYTHON_EXE),undefined)
PYTHON_EXE := $(shell for p in python3 /opt/eda/bin/python3; do \
	"$$p" -c 'import klayout.db' >/dev/null 2>&1 && command -v "$$p" && break; done)
endif
ifeq ($(strip $(PYTHON_EXE)),)
override PYTHON_EXE = $(error no Python 3 with the klayout module found: set PYTHON_EXE to one)
else
export PYTHON_EXE
endif
# the project's own scripts read these from the environment
export FLOW_HOME PDK_ROOT

# Eight threads, fixed so that every run repeats exactly.
NUM_CORES := 8

WORK = build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/ppmrx/base
PLACED = $(RESULTS)/3_place.odb
CHECKS = $(WORK)/checks
MODES = func shift capture bist jtag

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_splash -threads $(NUM_CORES)
export TMPDIR = /tmp

RTL = rtl/ppmrx_pkg.sv $(filter-out rtl/ppmrx_pkg.sv rtl/ppmrx.sv,$(sort $(wildcard rtl/*.sv))) rtl/ppmrx.sv

.PHONY: synth floorplan place cts grt route gds routed-parasitics eco eco-parasitics eco2 eco-compare eco2-compare eco-bound-trial final-parasitics signoff stage-hashes flow-ci check-constraints check-floorplan \
	check-floorplan-bad final-figures final-figures-bad placed-timing clock-report clock-power clock-branches timing-report layout-image chain-order handoff shift-sim shift-sim-bad power-sources reset-check pause-check ci clean-flow

# flow stages

# macro Liberty with the A_DOUT load limit in the library's own unit
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MACRO_LIBS = $(foreach macro,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(WORK)/views/$(macro)_$(corner).lib))

$(WORK)/views/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

synth: $(MACRO_LIBS)
	$(ORFS) synth

floorplan: $(MACRO_LIBS)
	$(ORFS) floorplan

place: $(MACRO_LIBS)
	$(ORFS) place

route: $(MACRO_LIBS)
	$(ORFS) route

cts: $(MACRO_LIBS)
	$(ORFS) cts

grt: $(MACRO_LIBS)
	$(ORFS) grt

gds: $(MACRO_LIBS)
	$(ORFS) finish

# Timing ECO on the routed block, in two rounds, each against sign-off's extraction of the database it starts
# from. The first round sees the nets that it changes only by estimates, so the second repairs what is left
# on the first round's own extraction, and finds nothing to do on a block that the first round closed.
ECO1 = $(WORK)/results/ihp-sg13g2/ppmrx/eco
FINAL = $(WORK)/results/ihp-sg13g2/ppmrx/eco2
ROUTED = build/signoff/routed
ECO_ROUTED = build/signoff/eco-routed
routed-parasitics:
	signoff run signoff/ppmrx.toml --only parasitics --out $(ROUTED) -D work=$(WORK) -D variant=base

eco: $(MACRO_LIBS)
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(RESULTS) ECO_SPEF_DIR=$(ROUTED)/parasitics run
	test -f $(ECO1)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

eco-parasitics:
	signoff run signoff/ppmrx.toml --only parasitics --out $(ECO_ROUTED) -D work=$(WORK) -D variant=eco

eco2: $(MACRO_LIBS)
	$(ORFS) FLOW_VARIANT=eco2 RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(ECO1) ECO_SPEF_DIR=$(ECO_ROUTED)/parasitics run
	test -f $(FINAL)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco2 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Every check runs even when an earlier one fails, and the target fails if any did.
# Expected hold slacks of each ECO round against sign-off's extraction of its result. An endpoint more than
# 10 ps below its expectation is a listed miss (README) and is printed, and a comparison that can't be made
# fails the target.
ECO_COMPARE = $(PYTHON_EXE) scripts/eco_hold_compare.py --views $(WORK)/views --jobs 3
eco-compare eco2-compare:
	mkdir -p $(CHECKS)
	$(ECO_COMPARE) --out $(CHECKS)/$@ $(if $(filter eco-compare,$@),$(ECO1)/eco_hold_expected.tsv $(ECO1)/6_final.odb \
	  $(ECO_ROUTED)/parasitics,$(FINAL)/eco_hold_expected.tsv $(FINAL_DB) $(FINAL_ROUTED)/parasitics) \
	  > $(CHECKS)/$@.log 2>&1; status=$$?; \
	grep -E '^(func|shift|capture|bist|jtag):|^largest|^FAIL|^ECO HOLD' $(CHECKS)/$@.log; \
	if [ $$status -eq 1 ]; then echo "$@: expectations missed, a listed miss"; elif [ $$status -ne 0 ]; then exit $$status; fi

# Trial of the ECO's hold bound (flow/eco_hold_bound.tcl): the first ECO round on the routed block with
# ECO_HOLD_BOUND=1, as the variant ecobound, then sign-off's extraction of it and the comparison of its
# expected hold slacks. The release flow leaves the bound off; runs/2026-12-22-eco-hold-bound.rst has the trial.
BOUND = $(WORK)/results/ihp-sg13g2/ppmrx/ecobound
BOUND_ROUTED = build/signoff/ecobound-routed
eco-bound-trial: $(MACRO_LIBS)
	ECO_HOLD_BOUND=1 $(ORFS) FLOW_VARIANT=ecobound RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(RESULTS) ECO_SPEF_DIR=$(ROUTED)/parasitics run
	test -f $(BOUND)/5_route.odb
	$(ORFS) FLOW_VARIANT=ecobound do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	signoff run signoff/ppmrx.toml --only parasitics --out $(BOUND_ROUTED) -D work=$(WORK) -D variant=ecobound
	mkdir -p $(CHECKS)
	$(ECO_COMPARE) --out $(CHECKS)/eco-bound-compare $(BOUND)/eco_hold_expected.tsv $(BOUND)/6_final.odb \
	  $(BOUND_ROUTED)/parasitics > $(CHECKS)/eco-bound-compare.log 2>&1; status=$$?; \
	grep -E '^(func|shift|capture|bist|jtag):|^largest|^FAIL|^ECO HOLD' $(CHECKS)/eco-bound-compare.log; \
	if [ $$status -eq 1 ]; then echo "eco-bound-trial: expectations missed"; elif [ $$status -ne 0 ]; then exit $$status; fi

# sign-off's extraction of the final variant, which the hand-off views and the ECO's comparison read
FINAL_ROUTED = build/signoff/final-routed
final-parasitics:
	signoff run signoff/ppmrx.toml --only parasitics --out $(FINAL_ROUTED) -D work=$(WORK)

# Every check runs even when an earlier one fails, and the target fails if any did. The release run gives
# SIGNOFF_FLAGS=--release. signoff 1.6d refuses --release together with --record ("CI and releases compare
# figures with the record; write it in a run of your own"), so a release compares its figures with the
# committed runs/signoff.csv, and the record of a new build is written by a run of its own:
# signoff run signoff/ppmrx.toml --record -D work=build/flow.
SIGNOFF_FLAGS ?= --record
HANDOFF_BUILT = HANDOFF_SPEF=$(FINAL_ROUTED)/parasitics STIL_FILE=$(HANDOFF)/ppmrx_scan.stil STIL_CHAINS=$(HANDOFF)/ppmrx_scan_chains.tsv
signoff: gds
	$(MAKE) --no-print-directory routed-parasitics eco eco-parasitics eco2 final-parasitics
	$(MAKE) --no-print-directory chain-order CHAIN_DB=$(FINAL_DB)
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_BUILT)
	$(MAKE) --no-print-directory stage-hashes
	status=0; \
	signoff run signoff/ppmrx.toml $(SIGNOFF_FLAGS) -D work=$(WORK) || status=1; \
	signoff run signoff/ppmrx_bist.toml --only power,ir --out build/signoff/ppmrx-bist -D work=$(WORK) || status=1; \
	$(MAKE) --no-print-directory eco-compare eco2-compare || status=1; \
	$(MAKE) --no-print-directory final-figures || status=1; \
	$(MAKE) --no-print-directory shift-sim || status=1; \
	$(MAKE) --no-print-directory shift-sim-bad || status=1; \
	$(MAKE) --no-print-directory check-stil check-stil-bad $(HANDOFF_BUILT) || status=1; \
	$(MAKE) --no-print-directory check-handoff check-handoff-bad $(HANDOFF_BUILT) || status=1; \
	$(MAKE) --no-print-directory test-procedures test-procedures-bad || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory pause-check || status=1; \
	exit $$status

# MD5 of each stage's output, in every variant that has it, written to the build so that two builds can be
# compared stage by stage. make signoff writes it once the final variant is built, and the release run record
# gives the release build's table. From global route on, a database also holds the stored global routes,
# which differ from run to run without any change to the layout, so there the DEF compares layouts.
STAGE_FILES = 1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_3_place_gp.odb 3_place.odb 4_cts.odb 5_1_grt.odb \
	5_2_route.odb 5_route.odb 6_final.odb 6_final.v 6_final.def
stage-hashes:
	@for variant in base eco eco2; do for file in $(STAGE_FILES); do \
	  path=$(WORK)/results/ihp-sg13g2/ppmrx/$$variant/$$file; \
	  if [ -f $$path ]; then printf '%s\t%s\t%s\n' $$variant $$file $$(md5sum < $$path | cut -d' ' -f1); fi; \
	done; done > $(WORK)/stage-hashes.tsv
	@grep -q '^base	6_final.def	' $(WORK)/stage-hashes.tsv || { echo "stage-hashes: no final base layout in $(WORK)"; exit 1; }
	cat $(WORK)/stage-hashes.tsv

# Clock power by part, with the inputs of sign-off's power run (typical corner, the decoding workload's
# activity), and the clk tree by branch at slow with sign-off's extraction. Both read a finished sign-off run.
CLOCK_SIGNOFF = build/signoff/ppmrx
clock-power:
	mkdir -p $(CHECKS)
	CHECK_DB=$(CLOCK_SIGNOFF)/layout/final.odb POWER_SPEF=$(CLOCK_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  POWER_PORTS=$(CLOCK_SIGNOFF)/power/ports.sdc POWER_ACTIVITY=$(CLOCK_SIGNOFF)/activity/activity.tcl \
	  $(OPENROAD) -exit scripts/clock_power.tcl > $(CHECKS)/clock_power.log 2>&1 || { tail -5 $(CHECKS)/clock_power.log; exit 1; }
	cat $(CHECKS)/clock_power.log
clock-branches:
	mkdir -p $(CHECKS)
	CLOCK_CORNER=slow CHECK_DB=$(CLOCK_SIGNOFF)/layout/final.odb CHECK_SDC=$(FINAL)/6_final.sdc CHECK_VIEWS=$(WORK)/views \
	  CLOCK_SPEF_DIR=$(CLOCK_SIGNOFF)/parasitics $(OPENROAD) -exit scripts/clock_branches.tcl > $(CHECKS)/clock_branches.log 2>&1 \
	  || { tail -5 $(CHECKS)/clock_branches.log; exit 1; }
	cat $(CHECKS)/clock_branches.log

# The taps move with the floorplan, so the committed copy is refreshed from the flow and checked against it.
power-sources:
	cp $(RESULTS)/power_sources.toml signoff/ppmrx.power.toml

# checks on the placed design

flow-ci: place check-constraints check-floorplan

check-constraints:
	mkdir -p $(CHECKS)
	@for mode in $(MODES); do \
	  log=$(CHECKS)/constraints_$$mode.log; \
	  CHECK_DB=$(PLACED) CHECK_VIEWS=$(WORK)/views CHECK_SDC=constraints/$$mode.sdc CHECK_LOG=$$log FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit scripts/check_constraints.tcl > $$log 2>&1; status=$$?; \
	  unmatched=$$(sed -n '/^reading constraints/,/^read constraints/p' $$log | grep -c 'WARNING STA'); \
	  grep '^unconstrained endpoints' $$log | sed "s/^/$$mode: /"; \
	  echo "$$mode: $$unmatched warnings while reading the SDC"; \
	  if [ $$status -ne 0 ] || [ $$unmatched -ne 0 ]; then \
	    grep -E 'WARNING STA|Error|ERROR' $$log | head -20; exit 1; \
	  fi; \
	done

check-floorplan:
	mkdir -p $(CHECKS)
	CHECK_DB=$(PLACED) $(OPENROAD) -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan.log
	@grep -q '^floorplan check: pass' $(CHECKS)/floorplan.log
	@cmp -s signoff/ppmrx.power.toml $(RESULTS)/power_sources.toml || \
	  { echo "the outline moved, so the power taps did too: run make power-sources and commit signoff/ppmrx.power.toml"; exit 1; }

# The check must fail on a placement that breaks the plan (a turned macro, a cell in a halo, a pin on the wrong
# edge, a scan chain cut off and another cut short, an output buffer away from its pin). It takes two minutes,
# so it runs when the check changes rather than in every CI run.
check-floorplan-bad:
	mkdir -p $(CHECKS)
	CHECK_DB=$(PLACED) BAD_DB=$(CHECKS)/floorplan_bad.odb $(OPENROAD) -exit tests/cases/floorplan_bad.tcl
	@if CHECK_DB=$(CHECKS)/floorplan_bad.odb $(OPENROAD) -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a placement that breaks the plan"; exit 1; \
	fi
	@grep -q '^floorplan check: [0-9]* failures' $(CHECKS)/floorplan_bad.log
	@grep -q '^FAIL output jtag_tdo_en is driven by .* over 50 um' $(CHECKS)/floorplan_bad.log || \
	  { echo "floorplan check missed the moved output buffer"; exit 1; }
	@echo "floorplan check on the broken placement: $$(grep -c '^FAIL' $(CHECKS)/floorplan_bad.log) findings, as expected"

# clock arrivals by clock and branch, at each corner; CLOCK_SPEF_DIR gives a routed database sign-off's extraction
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SDC ?= $(RESULTS)/4_cts.sdc
clock-report:
	mkdir -p $(CHECKS)
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CHECK_DB=$(CLOCK_DB) CHECK_SDC=$(CLOCK_SDC) CHECK_VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME) \
	    $(if $(CLOCK_SPEF_DIR),CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR)) $(OPENROAD) -exit scripts/clock_report.tcl > $(CHECKS)/clock_$$corner.log 2>&1 || exit 1; \
	  echo "$$corner corner:"; sed -n '/^branch/,$$p' $(CHECKS)/clock_$$corner.log; \
	done

# setup and hold with the worst paths, at each corner, with placement parasitics
TIMING_DB ?= $(RESULTS)/4_cts.odb
TIMING_SDC ?= $(RESULTS)/4_cts.sdc
timing-report:
	mkdir -p $(CHECKS)
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CHECK_DB=$(TIMING_DB) CHECK_SDC=$(TIMING_SDC) CHECK_VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit scripts/timing_report.tcl > $(CHECKS)/timing_$$corner.log 2>&1 || exit 1; \
	  sed -n '/^timing at/,/^endpoints failing/p' $(CHECKS)/timing_$$corner.log; \
	done

# func at the slow corner after placement, ideal clocks
placed-timing:
	mkdir -p $(CHECKS)
	DB=$(PLACED) VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit scripts/placed_timing.tcl > $(CHECKS)/placed_timing.log 2>&1
	@grep -E '^(worst slack|tns|setup failing)' $(CHECKS)/placed_timing.log

# utilization and hold buffer area of the routed database
FINAL_DB ?= $(FINAL)/6_final.odb
final-figures:
	mkdir -p $(CHECKS)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) -exit scripts/final_figures.tcl > $(CHECKS)/final_figures.log 2>&1; \
	  status=$$?; grep -E '^(cell area|utilization|hold buffers|clock tree|spare cells|input cells|output cells|FAIL|final figures)' $(CHECKS)/final_figures.log; exit $$status

# The figures must fail on a copy with a tenth more area in hold buffers, a spare input left open, and one
# input cell moved away from its pin and unfixed and one output buffer moved away from its pin, and both must be
# among the findings.
final-figures-bad:
	mkdir -p $(CHECKS)
	CHECK_DB=$(FINAL_DB) BAD_DB=$(CHECKS)/final_bad.odb $(OPENROAD) -exit tests/cases/final_bad.tcl
	@if CHECK_DB=$(CHECKS)/final_bad.odb $(OPENROAD) -exit scripts/final_figures.tcl > $(CHECKS)/final_bad.log 2>&1; then \
	  echo "final figures passed a database with a tenth more hold buffer area"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS)/final_bad.log
	@grep -q '^FAIL input ahb_hwdata\[26\] drives .* not fixed' $(CHECKS)/final_bad.log || \
	  { echo "final figures missed the moved input cell"; exit 1; }
	@grep -q '^FAIL output jtag_tdo_en is driven by .* over 50 um' $(CHECKS)/final_bad.log || \
	  { echo "final figures missed the moved output buffer"; exit 1; }

# small picture of the layout for the documents, fill cells left out
IMAGE_DB ?= $(PLACED)
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
layout-image:
	mkdir -p $(CHECKS)
	echo "read_db $(IMAGE_DB); remove_fillers; write_def $(CHECKS)/layout.def" > $(CHECKS)/layout_def.tcl
	$(OPENROAD) -exit $(CHECKS)/layout_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(CHECKS)/layout.def runs/ppmrx_layout.png $(KIT_LEF)/sg13g2_tech.lef \
	  $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(KIT_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# scan chain order for the hand-off, from the placed or the final database
CHAIN_DB ?= $(PLACED)
chain-order:
	CHECK_DB=$(CHAIN_DB) CHAIN_FILE=$(dir $(CHAIN_DB))chains.tsv $(OPENROAD) -exit scripts/chain_order.tcl

# scan shift simulation through every chain, on the netlist and chain order of the final database
SHIFT_DB ?= $(FINAL_DB)
SHIFT = build/shift
shift-sim:
	mkdir -p $(SHIFT)
	echo "read_db $(SHIFT_DB); write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $(SHIFT)/ppmrx_final.v" > $(SHIFT)/netlist.tcl
	$(OPENROAD) -exit $(SHIFT)/netlist.tcl > $(SHIFT)/netlist.log 2>&1
	CHECK_DB=$(SHIFT_DB) CHAIN_FILE=$(SHIFT)/chains.tsv $(OPENROAD) -exit scripts/chain_order.tcl > $(SHIFT)/chains.log 2>&1
	tests/shift/run.sh $(SHIFT)/ppmrx_final.v $(SHIFT)/chains.tsv

# The simulation must fail on a copy of the netlist with chain 5 cut one flop short.
shift-sim-bad:
	tests/shift/run.sh --break $(SHIFT)/ppmrx_final.v $(SHIFT)/chains.tsv

# The hand-off test procedures (TAP in SVF, BIST over AHB-Lite) replayed on the final netlist
.PHONY: test-procedures test-procedures-bad
PROCEDURE_NETLIST ?= $(dir $(FINAL_DB))6_final.v
test-procedures:
	tests/procedures/run.sh $(PROCEDURE_NETLIST)

# Both replays must fail with a stuck bit planted in one macro and name its first failing address.
test-procedures-bad:
	tests/procedures/run.sh --fault $(PROCEDURE_NETLIST)

# Hand-off views from the final database and sign-off's extraction of it, built under build/handoff. Sign-off
# holds the committed copies in handoff/ to them, so only make handoff, after a sign-off run, writes there.
.PHONY: handoff-views check-handoff check-handoff-bad
HANDOFF = build/handoff
HANDOFF_CHECK = build/handoff-check
FINAL_GDS ?= $(basename $(FINAL_DB)).gds
HANDOFF_SPEF ?= $(FINAL_ROUTED)/parasitics
HANDOFF_OPENROAD = openroad -no_splash -threads 2
HANDOFF_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_KIT_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(foreach macro,$(HANDOFF_MACROS),$(KIT_LEF)/$(macro).lef)
# sign-off's corners, each as the corner of the standard cells and the extraction, and that of the SRAMs
HANDOFF_CORNERS = slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C
HANDOFF_LIBS = $(KIT_LIB)/sg13g2_stdcell_$$cell.lib $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF)/views/$(macro)_$$sram.lib)
HANDOFF_PROCEDURES = ppmrx_tap.svf ppmrx_bist_ahb.txt
# the output load at which the Liberty check reads the models, that of constraints/common.sdc
HANDOFF_LOAD = 0.020
# Every input, the clocks included, drives one cell at its pin, so the chip's driver sees at most this load.
HANDOFF_INPUT_FF = 30

handoff-views:
	mkdir -p $(HANDOFF)/views $(HANDOFF)/log $(HANDOFF)/model $(HANDOFF)/lef $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/constraints handoff
	@for file in $(FINAL_DB) $(FINAL_GDS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF)/$(firstword $(subst :, ,$(corner))).spef); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	for macro in $(HANDOFF_MACROS); do for sram in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do \
	  sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $(KIT_LIB)/$${macro}_$$sram.lib > $(HANDOFF)/views/$${macro}_$$sram.lib; \
	done; done

	# Timing models in func, one corner a session, in parallel
	sed -e '/^set_driving_cell/d' -e '/^set_load/d' -e '/^set_timing_derate/d' constraints/common.sdc > $(HANDOFF)/model/common.sdc
	sed 's|^source constraints/common.sdc|source $(HANDOFF)/model/common.sdc|' constraints/func.sdc > $(HANDOFF)/model/func.sdc
	grep -q '^source $(HANDOFF)/model/common.sdc' $(HANDOFF)/model/func.sdc
	! grep -E '^(set_driving_cell|set_load|set_timing_derate)' $(HANDOFF)/model/common.sdc
	status=0; pids=""; \
	for corner in $(HANDOFF_CORNERS); do cell=$${corner%%:*}; sram=$${corner##*:}; \
	  HANDOFF_CORNER=$$cell HANDOFF_LIBS="$(HANDOFF_LIBS)" HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(HANDOFF_SPEF)/$$cell.spef \
	    HANDOFF_SDC=$(HANDOFF)/model/func.sdc HANDOFF_MODEL=$(HANDOFF)/ppmrx_$$cell.lib \
	    $(HANDOFF_OPENROAD) -exit scripts/handoff_model.tcl > $(HANDOFF)/log/model_$$cell.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E 'Error|ERROR' $(HANDOFF)/log/model_*.log; exit $$status

	# LEF abstract with antenna data
	HANDOFF_DB=$(FINAL_DB) HANDOFF_POWER=signoff/ppmrx.power.toml HANDOFF_RAW_LEF=$(HANDOFF)/lef/ppmrx_raw.lef \
	  HANDOFF_CONNECTIONS=$(HANDOFF)/lef/connections.tsv $(HANDOFF_OPENROAD) -exit scripts/handoff_lef.tcl > $(HANDOFF)/log/lef.log 2>&1
	python3 scripts/handoff_lef.py antenna $(HANDOFF)/lef/ppmrx_raw.lef $(HANDOFF)/lef/connections.tsv $(HANDOFF)/ppmrx.lef $(HANDOFF_KIT_LEFS)

	# netlists, with and without the physical-only cells
	HANDOFF_DB=$(FINAL_DB) HANDOFF_LOGIC=$(HANDOFF)/ppmrx.v HANDOFF_PHYSICAL=$(HANDOFF)/ppmrx_physical.v \
	  $(HANDOFF_OPENROAD) -exit scripts/handoff_netlist.tcl > $(HANDOFF)/log/netlist.log 2>&1
	grep '^left out' $(HANDOFF)/log/netlist.log

	# chain order
	CHECK_DB=$(FINAL_DB) CHAIN_FILE=$(HANDOFF)/chains.tsv $(HANDOFF_OPENROAD) -exit scripts/chain_order.tcl > $(HANDOFF)/log/chains.log 2>&1
	{ echo "# Scan chain order of ppmrx, generated by make handoff (scripts/chain_order.tcl on the final database). Do not edit."; \
	  cat $(HANDOFF)/chains.tsv; } > $(HANDOFF)/ppmrx_scan_chains.tsv

	# SDC of each mode, as sign-off reads it, and written out with its reference pins resolved at slow
	cp constraints/common.sdc constraints/fabric_crossing.sdc $(foreach mode,$(MODES),constraints/$(mode).sdc) $(HANDOFF)/constraints/
	status=0; pids=""; cell=slow_1p08V_125C; sram=slow_1p08V_125C; \
	for mode in $(MODES); do \
	  HANDOFF_LIBS="$(HANDOFF_LIBS)" HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(HANDOFF_SPEF)/$$cell.spef HANDOFF_SDC=constraints/$$mode.sdc \
	    HANDOFF_OUT=$(HANDOFF)/sdc/ppmrx_$$mode.sdc $(HANDOFF_OPENROAD) -exit scripts/handoff_sdc.tcl > $(HANDOFF)/log/sdc_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status

	# GDS, SPEF, power model and the test procedures that exist
	$(PYTHON_EXE) scripts/handoff_gds.py $(FINAL_GDS) ppmrx $(HANDOFF_MACROS)
	cp $(FINAL_GDS) $(HANDOFF)/ppmrx.gds
	for corner in $(HANDOFF_CORNERS); do cell=$${corner%%:*}; cp $(HANDOFF_SPEF)/$$cell.spef $(HANDOFF)/spef/ppmrx_$$cell.spef; done
	cp doc/ppmrx_power_model.upf $(HANDOFF)/
	HANDOFF_DB=$(FINAL_DB) HANDOFF_SPARES=$(HANDOFF)/ppmrx_spare_cells.tsv $(HANDOFF_OPENROAD) -exit scripts/handoff_spares.tcl
	$(MAKE) --no-print-directory scan-stil STIL_CHAINS=$(HANDOFF)/ppmrx_scan_chains.tsv
	for file in $(HANDOFF_PROCEDURES); do if [ -f handoff/$$file ]; then cp handoff/$$file $(HANDOFF)/; fi; done

	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF)/MANIFEST.tsv

HANDOFF_COMMITTED = ppmrx.lef ppmrx_scan_chains.tsv ppmrx_scan.stil ppmrx_spare_cells.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),ppmrx_$(firstword $(subst :, ,$(corner))).lib)
handoff: handoff-views
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) handoff/

# The LEF against the netlist, the floorplan's pin edges and the taps; each Liberty model against flat timing of
# the routed block at its corner in func, one corner a session, to 10 ps or 1%.
HANDOFF_LEF ?= $(HANDOFF)/ppmrx.lef
check-handoff:
	mkdir -p $(HANDOFF_CHECK)
	HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_NETLIST=$(HANDOFF)/ppmrx.v HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_POWER=signoff/ppmrx.power.toml \
	  $(HANDOFF_OPENROAD) -exit scripts/handoff_lef_check.tcl > $(HANDOFF_CHECK)/lef.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|signal pins|VDD|VSS|lef check)' $(HANDOFF_CHECK)/lef.log; exit $$status
	# The flat sessions drop the helper's reference pins, because an input delay with one can't be replaced.
	sed 's|^source /opt/signoff/sdc.tcl|proc at_mean_arrival {clock} { list -clock $$clock }|' $(HANDOFF)/model/common.sdc > $(HANDOFF_CHECK)/common.sdc
	sed 's|^source $(HANDOFF)/model/common.sdc|source $(HANDOFF_CHECK)/common.sdc|' $(HANDOFF)/model/func.sdc > $(HANDOFF_CHECK)/func.sdc
	grep -q '^proc at_mean_arrival' $(HANDOFF_CHECK)/common.sdc
	grep -q '^source $(HANDOFF_CHECK)/common.sdc' $(HANDOFF_CHECK)/func.sdc
	status=0; pids=""; \
	for corner in $(HANDOFF_CORNERS); do cell=$${corner%%:*}; sram=$${corner##*:}; \
	  python3 scripts/handoff_liberty.py arcs $(HANDOFF)/ppmrx_$$cell.lib $(HANDOFF_LOAD) > $(HANDOFF_CHECK)/arcs_$$cell.tsv || exit 1; \
	  rm -f $(HANDOFF_CHECK)/flat_$$cell.tsv; \
	  HANDOFF_LIBS="$(HANDOFF_LIBS)" HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(HANDOFF_SPEF)/$$cell.spef HANDOFF_SDC=$(HANDOFF_CHECK)/func.sdc \
	    HANDOFF_LOAD=$(HANDOFF_LOAD) HANDOFF_ARCS=$(HANDOFF_CHECK)/arcs_$$cell.tsv HANDOFF_FLAT=$(HANDOFF_CHECK)/flat_$$cell.tsv \
	    $(HANDOFF_OPENROAD) -exit scripts/handoff_flat_timing.tcl > $(HANDOFF_CHECK)/flat_$$cell.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do cell=$${corner%%:*}; echo "$$cell:"; \
	  python3 scripts/handoff_liberty.py compare $(HANDOFF_CHECK)/arcs_$$cell.tsv $(HANDOFF_CHECK)/flat_$$cell.tsv \
	    $(HANDOFF_CHECK)/liberty_$$cell.tsv || status=1; \
	  python3 scripts/handoff_liberty.py inputs $(HANDOFF)/ppmrx_$$cell.lib $(HANDOFF_INPUT_FF) || status=1; \
	done; exit $$status

# Every check must fail its broken view: the LEF with tag_time[17] moved to the east edge, and with one VDD tap
# pin left out; the slow model with the setup of tag_time[0] 50 ps later, against the flat timing of the last
# check-handoff; and the slow model with 216 fF on ahb_hwdata[26].
check-handoff-bad:
	mkdir -p $(HANDOFF_CHECK)
	python3 scripts/handoff_lef.py move $(HANDOFF)/ppmrx.lef $(HANDOFF_CHECK)/bad_edge.lef 'tag_time[17]' east
	python3 scripts/handoff_lef.py drop $(HANDOFF)/ppmrx.lef $(HANDOFF_CHECK)/bad_supply.lef VDD
	@for case in edge supply; do \
	  if HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_NETLIST=$(HANDOFF)/ppmrx.v HANDOFF_LEF=$(HANDOFF_CHECK)/bad_$$case.lef \
	    HANDOFF_POWER=signoff/ppmrx.power.toml $(HANDOFF_OPENROAD) -exit scripts/handoff_lef_check.tcl > $(HANDOFF_CHECK)/bad_$$case.log 2>&1; then \
	    echo "LEF check passed the abstract with a broken $$case pin"; exit 1; \
	  fi; \
	  grep -q '^lef check: [0-9]* failures' $(HANDOFF_CHECK)/bad_$$case.log || { tail -5 $(HANDOFF_CHECK)/bad_$$case.log; exit 1; }; \
	  grep '^FAIL' $(HANDOFF_CHECK)/bad_$$case.log; \
	done
	test -f $(HANDOFF_CHECK)/flat_slow_1p08V_125C.tsv || { echo "run make check-handoff first"; exit 1; }
	python3 scripts/handoff_liberty.py shift $(HANDOFF)/ppmrx_slow_1p08V_125C.lib $(HANDOFF_CHECK)/bad_slow.lib 'tag_time[0]' setup_rising 50
	python3 scripts/handoff_liberty.py arcs $(HANDOFF_CHECK)/bad_slow.lib $(HANDOFF_LOAD) > $(HANDOFF_CHECK)/bad_arcs.tsv
	@if python3 scripts/handoff_liberty.py compare $(HANDOFF_CHECK)/bad_arcs.tsv $(HANDOFF_CHECK)/flat_slow_1p08V_125C.tsv \
	    $(HANDOFF_CHECK)/bad_liberty.tsv; then \
	  echo "Liberty check passed a model with one arc 50 ps off"; exit 1; \
	fi
	python3 scripts/handoff_liberty.py load $(HANDOFF)/ppmrx_slow_1p08V_125C.lib $(HANDOFF_CHECK)/bad_input.lib 'ahb_hwdata[26]' 216
	@if python3 scripts/handoff_liberty.py inputs $(HANDOFF_CHECK)/bad_input.lib $(HANDOFF_INPUT_FF); then \
	  echo "input check passed a model with a 216 fF input"; exit 1; \
	fi
	@echo "every check failed its broken view, as expected"

# scan protocol in STIL for the ATPG tool, from the chain order of the final database
.PHONY: scan-stil check-stil check-stil-bad
STIL = build/stil
STIL_CHAINS ?= $(dir $(FINAL_DB))chains.tsv
scan-stil:
	mkdir -p build/handoff
	python3 scripts/scan_stil.py $(STIL_CHAINS) build/handoff/ppmrx_scan.stil --make-target scan-stil

# The protocol against the chain order, the TAP, the SDCs and the lengths that the last shift simulation ran
# with (run.sh writes them under build/shift whatever SHIFT is). STIL_SHIFT_INCLUDE= leaves those out.
STIL_FILE ?= handoff/ppmrx_scan.stil
STIL_SHIFT_INCLUDE ?= build/shift/ppmrx_final/chains.svh
check-stil:
	python3 scripts/scan_stil_check.py $(STIL_FILE) $(STIL_CHAINS) $(if $(STIL_SHIFT_INCLUDE),--shift-include $(STIL_SHIFT_INCLUDE))

# The check must fail on a copy with chain 3 one cell longer and on one with the scan_out of chains 5 and 6
# swapped.
check-stil-bad:
	mkdir -p $(STIL)
	awk '/ScanChain "chain3"/ { found = 1 } found && /ScanLength/ { sub(/[0-9]+/, $$2 + 1); found = 0 } { print }' \
	  $(STIL_FILE) > $(STIL)/bad_length.stil
	sed -e 's/ScanOut "scan_out\[5\]"/ScanOut "swap"/' -e 's/ScanOut "scan_out\[6\]"/ScanOut "scan_out[5]"/' \
	  -e 's/ScanOut "swap"/ScanOut "scan_out[6]"/' $(STIL_FILE) > $(STIL)/bad_scan_out.stil
	@for case in length:chain3 scan_out:chain5; do \
	  name=$${case%%:*}; log=$(STIL)/bad_$$name.log; \
	  if python3 scripts/scan_stil_check.py $(STIL)/bad_$$name.stil $(STIL_CHAINS) > $$log 2>&1; then \
	    echo "STIL check passed the copy with a changed $$name"; exit 1; \
	  fi; \
	  grep -q "^FAIL $${case#*:}" $$log || { cat $$log; echo "STIL check failed the copy with a changed $$name for another reason"; exit 1; }; \
	  grep '^FAIL' $$log; \
	done
	@echo "STIL check failed both broken copies, as expected"

# four-state reset check on the RTL as Yosys elaborates it, since Icarus reads none of the SystemVerilog here

RESET = build/reset_check
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

$(RESET)/ppmrx_rtl.v: $(RTL)
	mkdir -p $(RESET)
	yosys -q -p "read_liberty -lib $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(KIT_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib; \
	  read_liberty -lib $(KIT_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib; \
	  read_slang --ignore-assertions --top ppmrx $(RTL); \
	  hierarchy -top ppmrx; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

$(RESET)/reset_check.vvp: $(RESET)/ppmrx_rtl.v tests/reset_check/reset_check_tb.v
	rm -f $@
	iverilog -g2012 -o $@ -s reset_check_tb tests/reset_check/reset_check_tb.v $(RESET)/ppmrx_rtl.v \
	  $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v 2>&1 \
	  | grep -v 'sorry: ifnone' || true
	test -f $@

# The same bench with the core reset left undriven must fail, which shows that the check can fail.
reset-check: $(RESET)/reset_check.vvp
	vvp -n $(RESET)/reset_check.vvp
	@if vvp -n $(RESET)/reset_check.vvp +undriven_core_reset > $(RESET)/undriven_core_reset.log 2>&1; then \
	  echo "reset check passed with the core reset undriven"; exit 1; \
	fi
	@echo "reset check with the core reset undriven: $$(grep -c '^FAIL' $(RESET)/undriven_core_reset.log) outputs unknown, as expected"

# Pauses of the time tags, with and without a restart of the acquisition
pause-check:
	tests/pause/run.sh

# continuous integration

ci:
	signoff run signoff/ppmrx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) flow-ci
	signoff run signoff/ppmrx.toml --early $(PLACED)
	$(MAKE) reset-check

clean-flow:
	rm -rf $(WORK)
