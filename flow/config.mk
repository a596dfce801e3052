# ppmrx on IHP SG13G2, run through OpenROAD-flow-scripts from the repository root

export DESIGN_NAME = ppmrx
export PLATFORM = ihp-sg13g2

MACRO_LARGE = RM_IHPSG13_1P_1024x64_c2_bm_bist
MACRO_SMALL = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2

# The kit's macro Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which stops repair at any load.
# The flow reads copies with the 64 fF that is meant, made by the repository Makefile.
MACRO_LIBS = $(WORK_HOME)/views

export ADDITIONAL_LEFS = $(KIT_VIEWS)/lef/$(MACRO_LARGE).lef \
                         $(KIT_VIEWS)/lef/$(MACRO_SMALL).lef
export ADDITIONAL_SLOW_LIBS = $(MACRO_LIBS)/$(MACRO_LARGE)_slow_1p08V_125C.lib \
                              $(MACRO_LIBS)/$(MACRO_SMALL)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(MACRO_LIBS)/$(MACRO_LARGE)_fast_1p32V_m55C.lib \
                              $(MACRO_LIBS)/$(MACRO_SMALL)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(KIT_VIEWS)/gds/$(MACRO_LARGE).gds \
                       $(KIT_VIEWS)/gds/$(MACRO_SMALL).gds
export ADDITIONAL_TYP_LIBS = $(MACRO_LIBS)/$(MACRO_LARGE)_typ_1p20V_25C.lib \
                             $(MACRO_LIBS)/$(MACRO_SMALL)_typ_1p20V_25C.lib

# Pins are placed by our own script, so the platform must not pull in its pad ring views.
export LOAD_ADDITIONAL_FILES = 0

# both corners repaired, and synthesis maps against the slow one
export CORNERS = slow fast
export LIB_FILES = $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/ppmrx_pkg.sv \
                        $(filter-out rtl/ppmrx_pkg.sv rtl/ppmrx.sv,$(sort $(wildcard rtl/*.sv))) \
                        rtl/ppmrx.sv
export SDC_FILE = constraints/flow.sdc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9710

# floorplan
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/floorplan_finish.tcl

# placement
# Routability-driven placement took two thirds of a 13 minute global placement, so congestion is judged at global route instead.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Chains are stitched by placement once global placement has settled, ahead of repair and legalization.
export POST_GLOBAL_PLACE_TCL = flow/global_place_finish.tcl
export POST_DETAIL_PLACE_TCL = flow/place_finish.tcl
# Only the outputs are buffered here. Each input gets a cell at its pin after global placement
# (flow/port_inputs.tcl), where the placer can't pull it towards the logic.
export BUFFER_PORTS_ARGS = -outputs

# routing layers for signals
# Metal1 holds the rails and the cell pins, which the detailed router still reaches from Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree
# The register tree of clk is built by flow/clock_tree.tcl, and the stock builder makes the small trees of
# hclk and tck. Clusters of eight meet the kit's fanout limit. Leaves drive eight clock pins on a short
# wire, so a sg13g2_buf_4 does, where the stock choice of sg13g2_buf_16 throughout spent a third of the
# block's power. The root drives the long wires.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL = flow/clock_prepare.tcl
export POST_CTS_TCL = flow/clock_finish.tcl
# Repair waits for the macro branch and for port budgets taken from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = constraints/flow_tree.sdc

# global route
# The middle macro rows wall the core off, and FastRoute's rounds stalled on the few dozen nets whose
# straight path crosses them (1,180 overflowing gcells, over 10 minutes a round). CUGR's maze stage
# finds the detours through the column gaps and strips in seconds.
export GLOBAL_ROUTE_ARGS = -use_cugr -verbose
# Repair and antenna repair run in our own step after the route.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = flow/route_prepare.tcl

# fill
# The kit's decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final
export PRE_FINAL_REPORT_TCL = flow/net_names.tcl

# repair margins
export HOLD_SLACK_MARGIN = 0.05
# Sign-off's slow corner takes the maximum RC, about 11% above the nominal RC that the flow estimates with, and
# routed wires that detour round the macro rows come out longer than their global routes. The first sign-off
# run found 209 slew and 89 capacitance misses at slow on such wires, so buffering aims 20% inside the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Stage reports are skipped to keep CI short, and the checks report what CI needs.
export SKIP_REPORT_METRICS = 1
