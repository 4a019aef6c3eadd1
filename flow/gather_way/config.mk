export DESIGN_NAME = gather_way
export PLATFORM = asap7

DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(DESIGN_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  gather_pkg.sv clock_gate.sv rob_ram.sv frag_table_ram.sv frag_intake.sv axi_read_master.sv \
  frag_table.sv reorder_buffer.sv delivery.sv gather_way.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/gather_way.sdc
export SCAN_SDC_FILE = $(PROJECT_DIR)/constraints/gather_way_scan.sdc $(PROJECT_DIR)/constraints/flow_scan_enable.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# CORNERS
# Synthesis maps at the slow corner. The later stages time slow and fast together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CELLS
# LVT comes first, so flops and clock buffers are LVT. The platform resets DONT_USE_CELLS after this
# file is read, hence the override. DFFHQx4 has no scan twin.
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SYNTHESIS
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA CLK GCLK SE
export CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(COMMON_DIR)/read_scan_sdc.tcl

# FLOORPLAN
# 54% of the core holds the scan netlist (5,013 um2 after the flop swap), taps (62 um2) and the four
# macros (2,985 um2): 14,925 um2, or 125.2 x 119.2 um in the plan's 105:100 shape. The die height is
# rounded up to 122.04 um, whole rows and an odd number of half M4 pitches, so the M4 tracks lie
# 0.012 um inside both the bottom and the top edge and a copy mirrored about x keeps them. The core
# width then holds 54%.
export DIE_AREA = 0 0 126.684 122.04
export CORE_AREA = 1.08 1.08 125.604 120.96
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export SCAN_ENABLE_PORT = scan_en
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
# Rows stop 2 um short of a macro's sides, room for the M4 pin escapes and the hold buffers on the
# macro inputs, and four rows short of its top and bottom.
export MACRO_PLACE_HALO = 2 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/table_vias.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/post_detail_place.tcl
export SCAN_CHAINS = 8
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_PORTS = scan_out
export SCAN_RESET_PORT = frst_n
export PLACE_DENSITY = 0.60

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/routed_clock.tcl
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/parasitics.tcl

# CLOCK TREE
# LVT BUFx12 trees for the flops and the four SRAMs, which join its leaves after it is built. The
# sinks are split by the side of the reorder buffer column, with a tap buffer on each side
# (pre_cts.tcl), so that the net into the taps and the gated nets whose flops lie on both sides are
# all that cross the column. A root buffer at the pin drives the taps, through a repeater for a tap
# more than 100 um away. The port budgets follow the tree, so timing is repaired only after the
# SDC is read again.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CLOCK_SPLIT_MASTER = fakeram_256x128
export CLOCK_SPLIT_NET = fclk
export CLOCK_SPLIT_CLONE_FLOPS = 8
export CLOCK_ROOT_REPEAT_UM = 100
export CLOCK_GATE_TREE_CELL = ICGx3_ASAP7_75t_L
# Every gate is split into clones of at most 16 flops within 24 um, which drive their flops
# directly. Gates placed at the centres of flops spread over a whole side, with their own trees
# below them, had put 140 clock cells into one 10 um tile at the west tap (86% cell density).
export CLOCK_GATE_CLONE_FLOPS = 16
export CLOCK_GATE_CLONE_SPAN = 24
export CLOCK_GATE_CLONE_CELL = ICGx3_ASAP7_75t_L
export CLOCK_GATE_DIRECT_SINKS = 16
export CLOCK_GATE_DIRECT_SPAN = 25
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILES = $(SDC_FILE) $(SCAN_SDC_FILE)
# Flat timing reads hold inside a copy a few ps worse than the block alone (4 to 6 ps where measured
# on other blocks of this kit). A margin of 15 ps had hold repair buffer nearly every scan input
# (run base 18:46), so it is 8.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
# Slew is repaired 30% under the limit before routing. Routed nets came out with up to 1.4 times
# the slew estimated at the tree stage (202 pins over the limit after the route of trial cl, 24
# December, against 15 at its tree stage), and the ECO on the routed database can only size drivers.
export SLEW_MARGIN = 30

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The router runs its normal schedule. Antenna repair after it is skipped: each repair reruns the
# router, and the global route stage repairs antennas already.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO: wire-bound nets over the slew limit are split into clusters of at most 12 loads within
# 30 um, each behind a BUFx4f, where the path has 60 ps of setup slack to spare (flow/common/eco.tcl).
export ECO_SPLIT_CELL = BUFx4f_ASAP7_75t_L
export ECO_SPLIT_LOADS = 12
export ECO_SPLIT_SPAN_UM = 30
export ECO_SPLIT_SLACK_PS = 60
# A net with three or more pins over the limit has those pins split off whatever its slack, in
# clusters within twice the span, each buffered from the cluster's side nearest the driver.
export ECO_SPLIT_FAR_PINS = 3
# A far pin over the limit with too little slack for its own buffer still gets one where its wire
# delay is 100 ps or more: the BUFx4f takes 44 to 51 ps at SS from 80 to 160 ps in, driving 12 fF
# (its Liberty table), and halving the wire takes about half of the wire's delay off.
export ECO_FAR_WIRE_PS = 100
# A driver step that takes less than 5% off its net's worst pin is taken back: the wire sets it.
export ECO_SLEW_STEP_GAIN = 0.05
# ECO: setup is repaired 20 ps above zero, since the resizer reads the nets it touches without
# wire (the partition's third round of 24 December read +20.5 ps and routed to -3.6 ps), and a clock
# pin over 65 ps at SS has its driver sized up (flow/common/eco.tcl). Clock pins read 1.2 times their
# TT slew at SS on the partition of 2026-12-26, and the route after a round moved them by up to 5 ps
# (clknet_leaf_31_fclk_east_regs from 66.8 to 71.3 ps at SS, 59.5 ps at TT against 60).
export ECO_SETUP_MARGIN_PS = 20
export ECO_CLOCK_SLEW_PS = 65
# A leaf over that at the largest buffer has its SRAM clock pins moved to a tree buffer of their own.
export ECO_CLOCK_MACRO_CELL = BUFx12f_ASAP7_75t_L
# The threshold swap after the last route takes setup to 3 ps above zero on the extracted
# parasitics, and keeps the worst hold slack at or above 2 ps, or where it was (flow/common/vt_swap.tcl).
export ECO_VT_SETUP_MARGIN_PS = 3
export ECO_VT_HOLD_FLOOR_PS = 2
# Setup is repaired, and the slack of a net to be split is read, in the functional mode, as sign-off
# times setup there (scan_en held low; shift runs at 100 MHz). Hold is repaired with scan_en free.
export ECO_FUNC_SDC = $(PROJECT_DIR)/constraints/gather_way_func_mode.sdc
