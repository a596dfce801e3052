# PPM receiver block: flow, checks and CI

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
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

.PHONY: synth floorplan place cts grt route gds routed-parasitics eco eco-parasitics eco2 signoff flow-ci check-constraints check-floorplan \
	check-floorplan-bad final-figures final-figures-bad placed-timing clock-report timing-report layout-image chain-order handoff shift-sim shift-sim-bad power-sources reset-check pause-check ci clean-flow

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
signoff: gds
	$(MAKE) --no-print-directory routed-parasitics eco eco-parasitics eco2
	$(MAKE) --no-print-directory chain-order CHAIN_DB=$(FINAL_DB)
	status=0; \
	signoff run signoff/ppmrx.toml --record -D work=$(WORK) || status=1; \
	signoff run signoff/ppmrx_bist.toml --only power,ir --out build/signoff/ppmrx-bist -D work=$(WORK) || status=1; \
	$(MAKE) --no-print-directory final-figures || status=1; \
	$(MAKE) --no-print-directory shift-sim || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory pause-check || status=1; \
	exit $$status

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
# edge, a scan chain cut off and another cut short). It takes two minutes, so it runs when the check changes
# rather than in every CI run.
check-floorplan-bad:
	mkdir -p $(CHECKS)
	CHECK_DB=$(PLACED) BAD_DB=$(CHECKS)/floorplan_bad.odb $(OPENROAD) -exit tests/cases/floorplan_bad.tcl
	@if CHECK_DB=$(CHECKS)/floorplan_bad.odb $(OPENROAD) -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a placement that breaks the plan"; exit 1; \
	fi
	@grep -q '^floorplan check: [0-9]* failures' $(CHECKS)/floorplan_bad.log
	@echo "floorplan check on the broken placement: $$(grep -c '^FAIL' $(CHECKS)/floorplan_bad.log) findings, as expected"

# clock arrivals by clock and branch, at each corner
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SDC ?= $(RESULTS)/4_cts.sdc
clock-report:
	mkdir -p $(CHECKS)
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CHECK_DB=$(CLOCK_DB) CHECK_SDC=$(CLOCK_SDC) CHECK_VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit scripts/clock_report.tcl > $(CHECKS)/clock_$$corner.log 2>&1 || exit 1; \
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
	  status=$$?; grep -E '^(cell area|utilization|hold buffers|clock tree|spare cells|FAIL|final figures)' $(CHECKS)/final_figures.log; exit $$status

# The figures must fail on a copy with a tenth more area in hold buffers.
final-figures-bad:
	mkdir -p $(CHECKS)
	CHECK_DB=$(FINAL_DB) BAD_DB=$(CHECKS)/final_bad.odb $(OPENROAD) -exit tests/cases/final_bad.tcl
	@if CHECK_DB=$(CHECKS)/final_bad.odb $(OPENROAD) -exit scripts/final_figures.tcl > $(CHECKS)/final_bad.log 2>&1; then \
	  echo "final figures passed a database with a tenth more hold buffer area"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS)/final_bad.log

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

# hand-off views from the final database; sign-off holds the committed copy to a fresh one
handoff:
	$(MAKE) --no-print-directory chain-order CHAIN_DB=$(FINAL_DB)
	mkdir -p handoff
	cp $(dir $(FINAL_DB))chains.tsv handoff/ppmrx_scan_chains.tsv

# scan protocol in STIL for the ATPG tool, from the chain order of the final database
.PHONY: scan-stil check-stil check-stil-bad
STIL = build/stil
STIL_CHAINS ?= $(dir $(FINAL_DB))chains.tsv
scan-stil:
	python3 scripts/scan_stil.py $(STIL_CHAINS) build/handoff/ppmrx_scan.stil --make-target scan-stil
	mkdir -p handoff
	cp build/handoff/ppmrx_scan.stil handoff/ppmrx_scan.stil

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
