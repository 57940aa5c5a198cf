export DESIGN_NAME     = teaberry
export DESIGN_NICKNAME = teaberry
export PLATFORM        = asap7

TEABERRY_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TEABERRY_FLOW  = $(TEABERRY_HOME)/flow

# One stage at a time, under make -j as well. The flow's rules copy
# 2_1_floorplan.sdc to 2_floorplan.sdc and 5_1_grt.sdc to 5_route.sdc, but no
# rule makes either source: the floorplan and global route steps write them
# beside their databases. A parallel make reaches the copy before the step has
# run and stops with "No rule to make target".
.NOTPARALLEL:

# macros, whose Liberty views are typical only
TEABERRY_MACROS = fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(TEABERRY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TEABERRY_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# the fakeregfiles have no layout
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit update raises wire capacitance on M1 to M7 and bans every xp33
# drive and the AOI333 and OAI333 families. flow/kit_update.py writes its
# extraction rules and wire RC to run-time copies in TEABERRY_KIT.
export TEABERRY_KIT ?= $(TEABERRY_HOME)/build/kit
export LAYER_PARASITICS_FILE = $(TEABERRY_FLOW)/layer_rc.tcl
override export RCX_RULES = $(TEABERRY_KIT)/rcx_patterns.rules

# The platform sets DONT_USE_CELLS after this file is read, and only
# override keeps this list. Each entry has its reason.
# DFFHQx4 has Q and no scan twin, so flops must map to DFFHQN for the SDFH swap.
# The xp33 drives and the 333 families are banned by the kit update.
override export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* *xp33_ASAP7_75t_* AOI333* OAI333*

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(TEABERRY_HOME)/rtl/*.sv))
export SDC_FILE      ?= $(TEABERRY_HOME)/constraints/teaberry_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ABC maps for the core clock, whichever clock the SDC creates first
export ABC_CLOCK_PERIOD_IN_PS = 943

# floorplan
export PRE_FLOORPLAN_TCL    = $(TEABERRY_FLOW)/floorplan_pre.tcl
export FOOTPRINT_TCL        = $(TEABERRY_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(TEABERRY_FLOW)/scan_insert.tcl
export TEABERRY_OUTLINE     = 247.104 164.16
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16
export PDN_TCL              = $(TEABERRY_FLOW)/pdn.tcl

# Placement. The cells take about 51% of the rows left by the macros and
# the keep-out, and 0.60 leaves room for the buffers of timing repair.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TEABERRY_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TEABERRY_FLOW)/detail_place_post.tcl

# signals on M1 to M7, M8 and M9 for the grid alone
export MAX_ROUTING_LAYER = M7

# Clock tree. The flow's own repair after the tree is skipped, because port
# budgets must first be read again against the built tree's mean arrival.
export PRE_CTS_TCL            = $(TEABERRY_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(TEABERRY_FLOW)/cts_post.tcl
export TEABERRY_FLOW_SDC      = $(TEABERRY_HOME)/constraints/teaberry_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Transition margin for the repairs on estimated parasitics. Run 08's
# global-route estimate of the pins that sign-off found over 0.32 ns was 6 to
# 48% below the extraction (scripts/correlate.tcl, runs/09): most on nets of
# high fanout, which the flow SDC now splits at 40 by location, and 17 to 43%
# on 45 um nets from weak gates. 30% brings every one of them under repair.
export SLEW_MARGIN            = 30

# Hold margin for the repairs on estimated parasitics. Against the routed
# database's extraction (sign-off's own), run 08's global-route estimate was
# up to 11.3 ps optimistic on the fast corner's worst hold endpoints
# (scripts/correlate.tcl, runs/09), so 5 ps left -3.8 ps at sign-off.
export HOLD_SLACK_MARGIN      = 15

# Routing. Run 07's detailed router reached one marker by its fifth
# iteration and kept it to the 64th, so it stops at 20, and a scripted
# stage in the same session routes the marked nets again.
export PRE_GLOBAL_ROUTE_TCL  = $(TEABERRY_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TEABERRY_FLOW)/global_route_post.tcl
export DETAILED_ROUTE_END_ITERATION = 20
export POST_DETAIL_ROUTE_TCL = $(TEABERRY_FLOW)/route_fix.tcl

# The route fix's first round repairs on the routed database's extraction,
# which equals sign-off's, so its margins are small (flow/route_repair.tcl).
export TEABERRY_ROUTE_SLEW_MARGIN = 5
export TEABERRY_ROUTE_SETUP_MARGIN = 5
export TEABERRY_ROUTE_HOLD_MARGIN = 3

# Delay cell for the hold endpoints that repair_timing leaves. In the first
# clean run the clock tree's repair stopped at -16.3 ps on scan_in[12] into
# its chain's first flip-flop (RSZ-0064) after 10,000 iterations.
export TEABERRY_HOLD_CELL = HB4xp67_ASAP7_75t_L
