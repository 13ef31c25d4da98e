# mce_top, engine top level with four hardened slices

export PLATFORM = asap7
export DESIGN_NAME = mce_top
export DESIGN_NICKNAME = mce_top

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/mce_top
SCRIPT_DIR := $(PROJECT_DIR)/flow/scripts
SLICE_VIEWS = $(PROJECT_DIR)/build/flow/mce_slice/views

# Synthesis
# The slice is a black box here. Its RTL gives the ports, and its memories'
# Liberty lets that RTL elaborate.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/mce_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/mce_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_BLACKBOXES = mce_slice
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LEVEL_DIR)/constraints/func.sdc
# ABC maps against the 700 ps stage budget less the flop's clock-to-output
# and setup and about 100 ps of wire (synth_delay.tcl).
export ABC_CLOCK_PERIOD_IN_PS = 550
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth
# Register arrays are mapped to one register a word before the flow's memory
# passes can widen them, so that the netlist's registers keep the RTL's
# names (synth_named.tcl).
export SYNTH_SCRIPT = $(SCRIPT_DIR)/synth_named.tcl

# Libraries
# The slice comes in as the placed block's views, one Liberty a corner.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/mce_slice.lef
export ADDITIONAL_LIBS = $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(LIB_DIR)/$(ram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/mce_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/mce_slice_fast.lib
export LAYER_PARASITICS_FILE = $(SCRIPT_DIR)/set_rc.tcl
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/mce_slice/results/asap7/mce_slice/eco_skew/6_final.gds

# Floorplan
# Two slice rows, the row channel and 8 um margins set the height, and the
# width is 1.5 times that.
export DIE_AREA = 0 0 475.17 316.78
export CORE_AREA = 2.16 2.16 473.01 314.62
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
# The row channel keeps its rows until the strips' clock and hold are
# fixed (macros.tcl, run record top_channel).
export MCE_PLAIN_ROW_CHANNEL = 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SCRIPT_DIR)/scan_insert.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60
# With the output buffer memories in the middle of the spine, global
# placement diverged at iteration 4,620 (GPL-0307, overflow 0.37 and
# rising) at the stock step limit of 1.05.
export MAX_PLACE_STEP_COEF = 1.03
# Long-wire buffers land over the slices, where there are no rows, so they
# are legalized from further away than the default.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
# The placement optimizer after legalization moves strip registers out of
# their regions.
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/scan_stitch.tcl
# Nets that run straight over a slice (the pass-through hop) get a strong
# driver and are kept from repair until detailed routing
# (place_crossing_nets.tcl), and the repeaters that repair still leaves over
# a slice get padding before legalization (place_spread_repeaters.tcl), so
# that they do not pile up in one stretch of the row channel.
export PRE_RESIZE_TCL = $(SCRIPT_DIR)/place_crossing_nets.tcl
export MCE_CROSSING_BLOCKS = mce_slice
export MCE_CROSSING_BUFFER = BUFx12f
export MCE_CROSSING_INVERTER = INVx8
export PRE_DETAIL_PLACE_TCL = $(SCRIPT_DIR)/place_spread_repeaters.tcl
export MCE_OVER_BLOCK_PAD = 3
export POST_RESIZE_TCL = $(SCRIPT_DIR)/place_repair.tcl
export SCAN_CHAINS = clk_core:8 clk_core:9 clk_core:10 hclk:11

# Clock tree
# A planned trunk runs from the clock port to the slices' clock pins at the
# die's centre and, from a hub there, to one tree for each edge's port
# registers, with as many buffers on every branch; the tree builder's tree
# for the rest of the level hangs on the same hub (cts_trunk_detach.tcl,
# cts_trunk.tcl, run record top_trunk).
export MCE_SCRIPT_DIR = $(SCRIPT_DIR)
export MCE_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(SCRIPT_DIR)/cts_trunk_detach.tcl
export POST_CTS_TCL = $(SCRIPT_DIR)/cts_trunk_after.tcl
export MCE_TRUNK_CLOCK = clk_core
# Resets and scan ports have no port registers of their own.
export MCE_TRUNK_SKIP_PORTS = rst_core_n hresetn scan_*
export MCE_TRUNK_LEAF = 24
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clock wires are cut into spans of at most 60 um (cts_long_wires.tcl). After
# the tree 74 nets were longer, up to 221 um, and on the slice such a net
# read eight times its estimated delay once extracted. Repeaters that fall
# over a slice are legalized into the nearest rows.
export MCE_CLOCK_SPAN = 60
export MCE_CLOCK_REPEATER = BUFx12_ASAP7_75t_L
export MCE_CLOCK_REACH = 16
export MCE_CLOCK_CLUSTER = 12
export MCE_CLOCK_FAR_BUFFER = BUFx4_ASAP7_75t_L
# Clock groups are balanced after the tree (cts_balance.tcl). A slice's
# registers sit behind its clock pin by the mean late arrival at SS over its
# port registers: 298.6 ps with the slice's channel tree at global routing
# (run record slice_tree).
export MCE_MACRO_CLOCK_LATENCY = mce_slice 300
# The slices stay off the tree builder's trees and hang on a branch of their
# own from the clock root; the level's registers and clock gates sit behind
# one trunk buffer, and nine tenths of the padding up to the slices' arrival
# go ahead of it, shared by all of them (cts_detach_blocks.tcl,
# cts_trunk.tcl). On the fifth pass each group had its own 600 ps
# pad chain, and the derate on those unshared paths cost 81 ps of setup.
export MCE_EARLY_BLOCKS = mce_slice
export MCE_CLOCK_SHARE = 0.9
export MCE_CLOCK_BALANCE = 1
# The clock network is dont_touch during repair (clock_dont_touch.tcl): setup
# repair had swapped one branch's pad cells to SLVT and undone its balance.
export MCE_CLOCK_DONT_TOUCH = 1
# The marks are taken off before detailed routing, where global_connect
# joins the marked buffers' supplies again (clock_release.tcl).
export PRE_DETAIL_ROUTE_TCL = $(SCRIPT_DIR)/clock_release.tcl
# Hold margin: 20 ps (for the 7.2 ps that top_route_8 missed at sign-off's
# fast corner) put so many hold buffers beside the strips' inputs that
# legalisation after global routing failed (DPL-0036), the cells were placed
# again with a reach of 100 um and setup read -5.09 ns; the flow stays at 10.
export HOLD_SLACK_MARGIN = 10
# Repair after the tree stood at -123 ps for most of an hour without a limit.
export MCE_CTS_REPAIR_ITERATIONS = 400
export SETUP_SLACK_MARGIN = 0

# Routing
# Over the slices only M6 and M7 are free, and they carry little besides the
# pass-through hop and the power straps, which the router already sees as
# blockages. The platform's 25% derate there left the pin bands over capacity.
export MCE_CLOCK_LAYERS = M4-M7
export MCE_LAYER_ADJUSTMENT = M6 0.05 M7 0.05
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPT_DIR)/route_layers.tcl
# Global routing goes on with any overflow that 30 rounds leave, so that
# detailed routing can judge it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
# Detailed routing stops after iteration 6, so that a run that does not
# converge still writes its database for the record. In the third pass
# iterations 0 to 2 took 28, 32 and 15 minutes and left 4,684 violations;
# later iterations each remove a smaller share, and the record states what
# is left.
export DETAILED_ROUTE_END_ITERATION = 6
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SCRIPT_DIR)/route_repair.tcl
export TNS_END_PERCENT = 20
export MCE_REPAIR_ITERATIONS = 400
# Port registers within 30 ps of their mean clock arrival, then hold with the
# kit's delay cells, both on the global routes (route_repair.tcl). The flow's
# list bars the delay cells with every *xp* cell.
export MCE_ROUTE_PORT_SKEW = 30
# Without the step's window round: on the seventh pass the whole step padded
# 3,141 cells, legalisation after hold repair left 189 over, and once they
# were placed with the 100 um reach setup read -3,124 ps on the global
# routes; without the window the repair ended at -70.2 ps setup and -45.3 ps
# hold (runs/top_route_7.rst).
export MCE_ROUTE_PORT_SKEW_WINDOW = 0
# The combine unit's smoothing select drives the 42-bit low half's carry
# chain, 0.90 ns of logic in a 0.909 ns cycle; on the sixth pass its own
# clock came 85 ps after that of u_combine.low_q[62] (sign-off's worst setup
# path, -118.7 ps), so it is hung 100 ps higher up its clock path.
export MCE_ROUTE_EARLY_CLOCKS = u_combine.smooth_q?_DFF_P_ 100
export MCE_ROUTE_HOLD_CELLS = HB1xp67 HB2xp67 HB3xp67 HB4xp67
export MCE_ROUTE_HOLD_BUFFER_PERCENT = 15
export SKIP_REPORT_METRICS = 1

# Finish
export PRE_FINAL_REPORT_TCL = $(SCRIPT_DIR)/final_rc.tcl
