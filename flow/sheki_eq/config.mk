# Sheki-EQ top level on ASAP7: the spine around four placed copies of eq_port

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = sheki_eq
export DESIGN_NICKNAME = sheki_eq

# Sources and constraints
# The partition's own sources stay out: its Liberty view makes eq_port a black box.
PARTITION_SOURCES = $(wildcard $(PROJECT_DIR)/rtl/eq_port*.sv) $(PROJECT_DIR)/rtl/eq_sram_128x64.sv
export VERILOG_FILES = $(PROJECT_DIR)/rtl/eq_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/eq_pkg.sv $(PARTITION_SOURCES), \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/sheki_eq.sdc
export LEVEL_SDC_FILE = $(SDC_FILE)
export SDC_MODE = flow

# Partition abstract
# Written by the partition flow one corner a session, so that each view keeps its own corner's
# clock-to-output.
EQ_PORT_RESULTS = $(PROJECT_DIR)/build/eq_port/results/asap7/eq_port/base
export EQ_PORT_LEF ?= $(EQ_PORT_RESULTS)/eq_port.lef
export EQ_PORT_WC_LIB ?= $(EQ_PORT_RESULTS)/eq_port_WC.lib
export EQ_PORT_BC_LIB ?= $(EQ_PORT_RESULTS)/eq_port_BC.lib

# Libraries and corners
# The platform assigns the don't-use list outright, so it is overridden here with the
# partition's list: the platform's xp cells except the HB delay cells, and DFFHQx4, which has
# no scan twin.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
override export DONT_USE_CELLS = *x1p*_ASAP7* \
                                 *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                                 AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* \
                                 NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
                                 SDF* ICG* DFFHQx4_ASAP7*
TABLE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(EQ_PORT_LEF)
export ADDITIONAL_LIBS = $(TABLE_LIB) $(EQ_PORT_WC_LIB)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TABLE_LIB) $(EQ_PORT_WC_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TABLE_LIB) $(EQ_PORT_BC_LIB)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The partition sets the pace: two copies stacked give the die height, and two copies, two
# edge channels and the spine give its width. Channel and spine are rounded to the 1.728 um
# placement grid and the notch depth to the 0.54 um row pair.
export EDGE_CHANNEL = 5.184
export SPINE_WIDTH = 55.296
export NOTCH_DEPTH = 45.36
PARTITION_SIZE = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(EQ_PORT_LEF))
export DIE_AREA = $(shell echo $(PARTITION_SIZE) | awk -v channel=$(EDGE_CHANNEL) -v spine=$(SPINE_WIDTH) \
                    '{printf "0 0 %.3f %.3f", 2 * $$1 + spine + 2 * channel, 2 * $$2}')
export CORE_AREA = $(DIE_AREA)
override export MAKE_TRACKS = $(LEVEL_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/notch_straps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude top:*
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/repair_placed.tcl
export COMMON_DIR
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/release_region.tcl
export SCAN_DOMAINS = clk clk clk hclk
export SCAN_FIRST_BIT = 16
export SCAN_SYNCHRONIZERS = *_sync.meta*
# Chains by clock branch, since the spine's branches are balanced to each other only within the
# balance step's 5 ps steps: stitched by position alone, 842 of 5,655 shift hops crossed between
# branches in run T5; by branch, 2 do.
export SCAN_ORDER = branch
# Detailed placement keeps one site free on each side of a cell. Without it, repair packed the
# compensation logic beside the filter table to full density, and the router left 540 markers in
# one 4 um square there (run T5).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Table apron (apron.tcl): runs T5 and T7 left most router markers in the 20 um north of the
# filter table, where placement and repair had packed the compensation's cells to 86 to 91%.
export TABLE_APRON_DEPTH ?= 24
export TABLE_APRON_DENSITY ?= 45
export TABLE_APRON_PAD ?= 2
# Cell-free band along the table's north edge (floorplan.tcl)
export TABLE_NORTH_BAND ?= 4.32
# The apron starts at the table's row halo; the flow clears MACRO_ROWS_HALO_Y outside the floorplan.
export TABLE_APRON_GAP = $(MACRO_ROWS_HALO_Y)

# Clock tree and timing repair
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export COMMON_POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
# Hold margin. With the chains stitched across clock branches, a 15 ps margin took 2,753 hold
# buffers, which the spine could not legalize, and 5 ps took 943 and signed off at -4.3 ps at FF on
# five scan hops (run T5). With the chains kept within a branch, the margin is 10 ps.
export HOLD_SLACK_MARGIN = 10
# Setup margin. Run T5 repaired to +0.4 ps at placement with no margin and signed off at -81.8 ps,
# most of it a gain product that took a full period (since split over more stages). The repair
# keeps 20 ps for the wires that the router adds.
export SETUP_SLACK_MARGIN = 20
# The flow clears its own stage variables outside their stages, so the placement hook takes the
# same margin under a name of its own.
export PLACED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)


# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_layers.tcl
# The spine's pins keep PIN_EDGE_CLEARANCE um from a partition's edge (pins.tcl). Markers that
# the router's iterations leave are repaired in the same stage (route_repair.tcl): pins move at
# least PIN_EDGE_CLEARANCE um off a partition's edge, and the nets of the cells within REPAIR_HALO
# um of a marker are routed again.
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_repair.tcl
# The router's own iterations end at 25. Run T9's route stood at 15 to 18 markers from iteration 22
# on, fixed shapes among them, and its later iterations took up to 26 minutes each for a marker or
# two; the repair above takes what is left, and the stage fails unless it leaves none.
export DETAILED_ROUTE_END_ITERATION = 25
export PIN_EDGE_CLEARANCE = 0.5
# Receive pins keep two M6 tracks from the grid's straps at the west and east edges (pins.tcl).
export PIN_STRAP_CLEARANCE = 0.128
# M7 routing obstruction along every partition's west and east edges (edge_keepout.tcl), in um
# into the partition and out of it.
export EDGE_M7_KEEPOUT = 0.2 0.1
export REPAIR_HALO = 1.0
# Second round of the repair, for markers that the reroute keeps: the cells within REPAIR_HALO of
# one move this many placement sites away from it.
export REPAIR_SHIFT_SITES = 2

# Final report and layout
# The flow's own drop analysis is off, as in the partition: sign-off's grid and ir checks judge
# the grid, fed at the bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# The partition's layout is merged in from its own flow.
export ADDITIONAL_GDS = $(EQ_PORT_RESULTS)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl

# Extra dependencies, so that a changed hook or abstract reruns its stage and everything after it
TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(TOP_RESULTS)/1_2_yosys.v: $(EQ_PORT_WC_LIB)
$(TOP_RESULTS)/2_1_floorplan.odb: $(LEVEL_DIR)/tracks.tcl $(COMMON_DIR)/scan_swap.tcl $(EQ_PORT_LEF)
$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/apron.tcl
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(LEVEL_DIR)/pdn.tcl $(LEVEL_DIR)/notch_straps.tcl
$(TOP_RESULTS)/3_2_place_iop.odb: $(LEVEL_DIR)/pins.tcl
$(TOP_RESULTS)/5_1_grt.odb: $(LEVEL_DIR)/grt_layers.tcl $(LEVEL_DIR)/edge_keepout.tcl
$(TOP_RESULTS)/5_2_route.odb: $(LEVEL_DIR)/route_repair.tcl
$(TOP_RESULTS)/3_3_place_gp.odb: $(COMMON_DIR)/scan_stitch.tcl
$(TOP_RESULTS)/3_5_place_dp.odb: $(LEVEL_DIR)/release_region.tcl $(LEVEL_DIR)/repair_placed.tcl
$(TOP_RESULTS)/4_1_cts.odb: $(LEVEL_DIR)/clock_trunk.tcl $(LEVEL_DIR)/post_cts.tcl $(LEVEL_DIR)/clock_balance.tcl \
  $(COMMON_DIR)/post_cts.tcl $(SDC_FILE)
