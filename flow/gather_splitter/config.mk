export PLATFORM = asap7
export DESIGN_NAME = gather_splitter
export DESIGN_NICKNAME = gather_splitter

DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(DESIGN_DIR)/../..)
export COMMON_DIR := $(PROJECT_ROOT)/flow/common

# PARTITION VIEWS
# gather_way is a hardened block here: its LEF and per-corner Liberty stand for it in every step.
export WAY_VIEWS ?= $(PROJECT_ROOT)/build/flow/results/asap7/gather_way/base/views
export WAY_LEF ?= $(WAY_VIEWS)/gather_way.lef
export WAY_LIB_SLOW ?= $(WAY_VIEWS)/gather_way_slow.lib
export WAY_LIB_FAST ?= $(WAY_VIEWS)/gather_way_fast.lib
export WAY_GDS ?= $(PROJECT_ROOT)/build/flow/results/asap7/gather_way/base/6_final.gds
export ADDITIONAL_GDS = $(WAY_GDS)

# SOURCES
# The partition's RTL is left out, so synthesis takes gather_way from its Liberty as a black box.
export SPINE_RTL ?= gather_pkg.sv clock_gate.sv reset_pipe.sv cmd_intake.sv ahb_registers.sv token_router.sv \
                    beat_merge.sv return_pipe.sv stride_walker.sv gather_splitter.sv
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/,$(SPINE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/gather_splitter.sdc
export SCAN_SDC_FILE = $(PROJECT_ROOT)/constraints/gather_splitter_scan.sdc $(PROJECT_ROOT)/constraints/flow_scan_enable.sdc
export ADDITIONAL_LEFS = $(WAY_LEF)
export ADDITIONAL_LIBS = $(WAY_LIB_SLOW)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WAY_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WAY_LIB_FAST)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/stage_setup.tcl

# CELLS
# The same cell choice as the partition: LVT first for flops and clock buffers. The platform resets
# DONT_USE_CELLS after this file is read, hence the override. DFFHQx4 has no scan twin.
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SYNTHESIS
# Every spine unit keeps its boundary, so its cells carry the unit's name into the floorplan.
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA CLK GCLK SE
export CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(COMMON_DIR)/read_scan_sdc.tcl

# FLOORPLAN
# The die follows from the partition outline: two partitions and the spine across, two partitions
# and the channel between them up and down, and the port-buffer margin all round.
WAY_SIZE := $(shell awk '/^MACRO gather_way/ {inside = 1} inside && $$1 == "SIZE" {print $$2, $$4; exit}' $(WAY_LEF))
ifeq ($(WAY_SIZE),)
$(error No gather_way outline in $(WAY_LEF))
endif
export WAY_WIDTH := $(word 1,$(WAY_SIZE))
export WAY_HEIGHT := $(word 2,$(WAY_SIZE))
# The channel is 6 um and half an M4 pitch, so that the north pair's origin also falls on an M4
# track and place_macro need not move it.
export WAY_CHANNEL = 6.024
export EDGE_MARGIN = 6
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5

# The spine is as wide as its units need. After scan insertion (CONTEXTS = 16) the north units have
# 2,683 um2 of cells and the merge and token router 3,738 um2. The merge is centred on the die, so half
# of its region and all of the north region fill the rows above the centre at UNIT_UTILIZATION, and the
# row halo is added on each side.
export NORTH_UNIT_AREA = 2683
export CENTRE_UNIT_AREA = 3738
export UNIT_UTILIZATION = 0.65
export MAX_UNIT_UTILIZATION = 0.8
export SPINE_WIDTH := $(shell awk 'BEGIN {rows = $(WAY_HEIGHT) + $(WAY_CHANNEL) / 2 + $(EDGE_MARGIN) - 1.08; \
  width = ($(CENTRE_UNIT_AREA) / 2 + $(NORTH_UNIT_AREA)) / ($(UNIT_UTILIZATION) * rows) + 2 * $(MACRO_ROWS_HALO_X); \
  print int(width) + (width > int(width))}')

export DIE_WIDTH := $(shell echo "2 * $(EDGE_MARGIN) + 2 * $(WAY_WIDTH) + $(SPINE_WIDTH)" | bc)
export DIE_HEIGHT := $(shell echo "2 * $(EDGE_MARGIN) + 2 * $(WAY_HEIGHT) + $(WAY_CHANNEL)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(DIE_WIDTH) - 1.08" | bc) $(shell echo "$(DIE_HEIGHT) - 1.08" | bc)
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export SCAN_ENABLE_PORT = scan_en
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl

# POWER GRID
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/bumps.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 16
export BUMP_SOURCES = $(PROJECT_ROOT)/signoff/gather_splitter_bumps.toml

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_PORTS = scan_out
export SCAN_RESET_PORT = frst_n
# The cells may stand only in the spine column (54 x 260 um) and the thin rings round the partitions:
# 7,021 um2 of cells fill about half of the column. At a target density of 0.45 global placement
# pushed the rest into the rings and the channel between the partition pairs in its last hundred
# iterations (HPWL 270k to 425k um, run base of 2026-12-24 10:21), and placement repair then found
# 864 slew violations and buffered 845 nets along the partitions' pin rows, which global route could
# not take (36,360 overflowed edges). The timing-driven passes buffer nets while the cells are still
# spreading; with them on, global placement diverged near overflow 0.2 in runs tp and t6 (run tp was
# kept only because the placer went back to an earlier iteration). At 0.60 and without those passes
# it converged (trial t7: overflow 0.098, HPWL 296k um; placement repair 175 slew violations,
# 569 buffers; 143 setup endpoints after placement against 1,211; global route with no overflow,
# 0.72 M of demand against 1.66 M).
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
# On the partition views of 2026-12-25 the routability pass's first revert to its snapshot made the
# placer diverge (GPL-0307 at iteration 400, HPWL up 11.8% in ten iterations), and without the
# routability pass the cells spread out to 793k um of HPWL. A step coefficient of at most 1.0 kept
# every step small: overflow 0.10 at iteration 2,070 and all unit regions at 0.10 by 8,361, HPWL
# 279k um, 6.3 minutes at 4 threads.
export MAX_PLACE_STEP_COEF = 1.0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/release_units.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/post_place_repair.tcl
export TNS_END_PERCENT = 100
# Routed nets come out slower than their placement and global-route estimates: at the sign-off of
# 23 December 217 pins were over the 320 ps slew limit at SS that global route's repair had passed.
# Repairs aim 20% under the limit.
export SLEW_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The tree builder clocks the spine from fclk alone, with the clock gates split into clones that drive
# their flops directly. The partitions hang on a trunk of their own, delayed so that their flops land
# with the spine's, and early spine leaves are then delayed to meet them. The port budgets follow the
# tree, so timing is repaired only after the SDC is read again.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list $(CTS_BUF_LIST) -clk_nets fclk
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_clock_tree.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_clock_tree.tcl
# An ICGx2 clone ahead of 16 flops gave its flops 69.6 ps of clock slew at TT (limit 60 ps) in the
# sign-off of 23 December. ICGx4 has the same setup time on ENA.
export CLOCK_GATE_CLONE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_CLONE_FLOPS = 16
export CLOCK_GATE_CLONE_SPAN = 24
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 40
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
# A delay buffer that drives a leaf's flops itself is stronger: BUFx2 ahead of 24 flops gave 72 ps of
# clock slew at TT (limit 60 ps) in the sign-off of 23 December.
export CLOCK_LEAF_DELAY_CELL = BUFx4f_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE_PS = 10
export CLOCK_BALANCE_PERCENTILE = 0.9
# The partitions land on the spine's 90th percentile. Nearer the latest spine flop (within 30 ps of
# it), one clone of 15 flops in u_beat_merge at 478.5 ps set the target where the rest of the spine
# lay at 370.6 to 427.3 ps, and leaf balancing spent 2,437 delay buffers lifting it (tree stage of
# 24 December, 08:40); global route then needed more than 15 extra rounds. The flat window allows
# those flops where they are, so the late bound is off.
export CLOCK_BALANCE_LATE_PS = 1000
export CLOCK_BALANCE_ROUNDS = 6
export CLOCK_GATE_SKEW_ROUNDS = 4
export CLOCK_GATE_SKEW_MARGIN_PS = 10
# The flat clock's 100 ps window: the spine's leaf groups are lifted to within 30 ps before the
# partition flops' mean, and a gate delayed for its enable stops 25 ps after it (one delay step may
# follow), with the partition flops 16 ps either side of their mean at SS.
export CLOCK_LEAF_EARLY_PS = 30
export CLOCK_GATE_SKEW_LATE_PS = 25
# The planned partition insertion, used until the partition's view states its own.
export PARTITION_INSERTION_PS = 250
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILES = $(SDC_FILE) $(SCAN_SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Run base 20:01 went from 30,117 violations to 139 in seven rounds, then held one M3 spacing miss
# from round 31 to round 49, up to 14 minutes a round. Later rounds take one to two minutes here, so
# the router gets twenty, and the antenna repair after it reruns the router only where check_antennas
# finds a violation.
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/hold_cells.tcl

# ECO: wire-bound nets over the slew limit are split into clusters of at most 12 loads within
# 30 um, each behind a BUFx4f, where the path has 60 ps of setup slack to spare (flow/common/eco.tcl).
export ECO_SPLIT_CELL = BUFx4f_ASAP7_75t_L
export ECO_SPLIT_LOADS = 12
export ECO_SPLIT_SPAN_UM = 30
export ECO_SPLIT_SLACK_PS = 60
# A net with three or more pins over the limit has those pins split off whatever its slack, in
# clusters within twice the span, each buffered from the cluster's side nearest the driver.
export ECO_SPLIT_FAR_PINS = 3
# A driver step that takes less than 5% off its net's worst pin is taken back: the wire sets it.
export ECO_SLEW_STEP_GAIN = 0.05
# ECO: setup is repaired 20 ps above zero, since the resizer reads the nets it touches without
# wire (the partition's third round of 24 December read +20.5 ps and routed to -3.6 ps), and a clock
# pin over 75 ps at SS, about 54 ps at TT, has its driver sized up (flow/common/eco.tcl).
export ECO_SETUP_MARGIN_PS = 20
export ECO_CLOCK_SLEW_PS = 75
# A register over 60 um from its leaf driver, where no other leaf reaches, gets its own BUFx4f.
export ECO_CLOCK_FAR_UM = 60
export ECO_CLOCK_FAR_CELL = BUFx4f_ASAP7_75t_L
# Flat clock window: a spine leaf whose earliest flop lies over 63 ps before the partition flops'
# mean gets a BUFx2 ahead of its driver. The partitions' latest flops land about 31.5 ps after that
# mean (473.1 ps flat against 441.6 ps), so the spine then starts within 95 ps of them.
export ECO_CLOCK_EARLY_PS = 63
export ECO_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
# The threshold swap after the last route takes setup to 3 ps above zero on the extracted
# parasitics, and keeps the worst hold slack at or above 2 ps, or where it was (flow/common/vt_swap.tcl).
export ECO_VT_SETUP_MARGIN_PS = 3
export ECO_VT_HOLD_FLOOR_PS = 2
# Setup is repaired, and the slack of a net to be split is read, in the functional mode, as sign-off
# times setup there (scan_en held low; shift runs at 100 MHz). Hold is repaired with scan_en free.
export ECO_FUNC_SDC = $(PROJECT_ROOT)/constraints/gather_splitter_func_mode.sdc
# ECO: input paths into the spine are repaired against the flat mean clock arrival as well
# (flow/common/flat_inputs.tcl).
export ECO_FLAT_INPUT_REFERENCE = 1
