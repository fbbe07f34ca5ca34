export DESIGN_NAME = kittiwake
export DESIGN_NICKNAME = kittiwake
export PLATFORM = asap7

# Paths count from the repository root, where make runs.
ASAP7 = $(FLOW_HOME)/platforms/asap7

# SOURCES
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/kittiwake.sdc
# The SDC sets its periods through variables, which the flow can't parse for synthesis.
export ABC_CLOCK_PERIOD_IN_PS = 1250

# MACROS
KW_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(KW_MACROS),$(ASAP7)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(KW_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# State machines keep their RTL encoding and register names, so that the final netlist
# can be matched register by register against the RTL.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export SYNTH_HIER_SEPARATOR = .

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO = 0 0

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = flow/supply_connect.tcl
export SKIP_REPORT_METRICS = 1
# Base-11 met every slew limit with global-route parasitics, and its extraction put 44 pins
# up to 7% over, so repair aims 15% under the limit.
export SLEW_MARGIN = 15

# CLOCK TREE
# The hook builds the trunk and hands its tap nets to the tree builder. Timing is
# repaired after the SDC has been read again against the built tree.
export PRE_CTS_TCL = flow/cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export KW_SDC = constraints/kittiwake.sdc
# Scan hops from one flop to the next are most of the hold repair (7,718 of 11,498
# buffers in run base-7 at 20 ps). The block is flat, so no top adds to its hold.
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Repair after global route works at both corners with the flow SDC, whose scan enable
# into the ring flops has its own bound.
export POST_GLOBAL_ROUTE_TCL = flow/supply_connect.tcl
# Hold is repaired after global route with 15 ps in hand, where the tree stage used 10. The
# extraction took one scan hop 12.4 ps below its global-route estimate in run base-11, and
# one 16.3 ps below it in run multihost-1, a 71 um hop between two taps' trees. A 20 ps
# margin took over 6,000 hold buffers at global route (run base-13, stopped), since the
# tree stage leaves most scan hops between 10 and 20 ps.
export PRE_GLOBAL_ROUTE_TCL = flow/route_margins.tcl
export KW_ROUTE_HOLD_MARGIN = 15
export DETAILED_ROUTE_END_ITERATION = 40

# FINISH
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
