# Port partition eq_port on ASAP7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = eq_port
export DESIGN_NICKNAME = eq_port

# Sources and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/eq_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/eq_port*.sv)) \
                       $(PROJECT_DIR)/rtl/eq_sram_128x64.sv \
                       $(PROJECT_DIR)/rtl/eq_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/eq_sync.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/eq_port.sdc
export LEVEL_SDC_FILE = $(SDC_FILE)
export SDC_MODE = flow

# Libraries and corners
# The platform assigns the don't-use list outright, so it is overridden here. It keeps the
# platform's list, with its xp cells named, and adds DFFHQx4, which has no scan twin. The HB
# delay cells are named apart, since the hold repair steps free them for the SRAM inputs.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
override export DONT_USE_CELLS = *x1p*_ASAP7* \
                                 *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                                 AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* \
                                 NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
                                 SDF* ICG* DFFHQx4_ASAP7* HB*xp67_ASAP7*
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The outline is 78 x 1.728 um by 15 x 8.64 um, the widest that the specification's outline goal
# allows (17,500 um2 at 52% utilization). Run P5 at 77 steps came out at 52.67%. The SRAM columns
# fill its height, so the core takes the whole height and is inset by ten sites on the west and
# east, which keeps rows, tracks and straps symmetric about both center lines.
export DIE_AREA = 0 0 134.784 129.6
export CORE_AREA = 0.54 0 134.244 129.6
override export MAKE_TRACKS = $(LEVEL_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# Placement
export IO_PLACER_H = M6
export IO_PLACER_V = M5
# Signal pins stay two M6 tracks (0.128 um) from the supply pins (pin_clearance.tcl).
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pin_clearance.tcl
export PIN_STRAP_CLEARANCE = 0.128
# The cells fill about 36% of the area that the SRAMs leave. At a target density of 0.60 the placer
# left an 18.6 um band without cells in the north-east (run P4) and at 0.50 one of 18.09 um beside
# the north SRAM of the second column (run P5), both over the 12 um channel limit: the placer packs
# the logic to the target density toward the pins and leaves the far corner empty. At 0.44, a
# little above the cells' own share, it has to spread them over the whole free area.
export PLACE_DENSITY = 0.44
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export SCAN_DOMAINS = clk clk clk clk
export SCAN_FIRST_BIT = 0
export SCAN_SYNCHRONIZERS = *.meta*

# Clock tree and timing repair
# Leaf clusters of at most 20 sinks and 25 um, with the clock wires estimated on M5 (pre_cts.tcl).
# The tree builder's own choice, clusters of 32 sinks and 50 um on the platform's signal-wire
# estimate, left leaves up to 65 ps apart at FF and took 3,095 hold buffers (314 um2) after the
# tree at an 18 ps hold margin (run P6); this tree took 2,597 (264 um2) and 22 um2 less clock
# buffer area. Clusters of 12 sinks and 15 um took more of both (279 and 138 um2).
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/free_hold_cells.tcl
# Hold margin. With 10 ps, run P5 signed off at -0.7 ps at FF alone (the flow's repair on its own
# parasitics reads about 10 ps better than sign-off on scan hops) and flat timing read -5.8 ps on
# the same kind of path in the latest-clocked copy, 5 ps worse than alone. Flat timing is the
# judge, so the margin covers both: 10 + 5 ps and 3 ps to spare.
export HOLD_SLACK_MARGIN = 18
# Setup margin. Run P5 gained 13 ps from the repair's estimate after the tree (+0.6 ps) to sign-off
# (+13.5 ps), so a small margin suffices; 5 ps covers the longer wires of the lower density.
export SETUP_SLACK_MARGIN = 5
# Slew and capacitance margins. Run P5 repaired one 107-load net on placement estimates and it
# signed off 32 ps over the 320 ps slew limit on 46 pins, 10% over. repair_design keeps 20% from
# both limits, and the flow's constraints add a fanout limit of 32 (flow mode only).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Final report
# The flow's own drop analysis stopped run P4 before the layout was written, on the open VSS rail
# under the bottom row that the floorplan now removes. Sign-off's grid and ir checks judge the
# grid, so the flow's analysis is off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Extra dependencies, so that a changed setting or hook reruns its stage and everything after it
EQ_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(EQ_RESULTS)/1_1_yosys_canonicalize.rtlil: $(LEVEL_DIR)/config.mk
$(EQ_RESULTS)/2_1_floorplan.odb: $(LEVEL_DIR)/config.mk $(LEVEL_DIR)/tracks.tcl $(COMMON_DIR)/scan_swap.tcl
$(EQ_RESULTS)/2_4_floorplan_pdn.odb: $(LEVEL_DIR)/supply_pins.tcl $(LEVEL_DIR)/pdn.tcl
$(EQ_RESULTS)/3_2_place_iop.odb: $(LEVEL_DIR)/pin_clearance.tcl
$(EQ_RESULTS)/3_3_place_gp.odb: $(COMMON_DIR)/scan_stitch.tcl
$(EQ_RESULTS)/4_1_cts.odb: $(COMMON_DIR)/post_cts.tcl $(COMMON_DIR)/free_hold_cells.tcl $(COMMON_DIR)/pre_cts.tcl
$(EQ_RESULTS)/5_1_grt.odb: $(COMMON_DIR)/free_hold_cells.tcl
