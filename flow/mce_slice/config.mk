# mce_slice, hardened partition

export PLATFORM = asap7
export DESIGN_NAME = mce_slice
export DESIGN_NICKNAME = mce_slice

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/mce_slice
SCRIPT_DIR := $(PROJECT_DIR)/flow/scripts
FAKERAM = fakeram_256x128 fakeram7_64x256

# Synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/mce_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/mce_slice*.sv)) \
                       $(PROJECT_DIR)/rtl/mce_sram_256x128.sv \
                       $(PROJECT_DIR)/rtl/mce_sram_64x256.sv \
                       $(PROJECT_DIR)/rtl/mce_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LEVEL_DIR)/constraints/func.sdc
# ABC maps against the 700 ps stage budget less the flop's clock-to-output
# and setup and about 100 ps of wire (synth_delay.tcl).
export ABC_CLOCK_PERIOD_IN_PS = 550
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Without booth, Yosys builds every product as an array of adders.
export SYNTH_ARGS = -noabc -booth
export SYNTH_SCRIPT = $(SCRIPT_DIR)/synth_delay.tcl

# Libraries
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAM),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAM),$(LIB_DIR)/$(ram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the block's typical view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SCRIPT_DIR)/set_rc.tcl

# Floorplan
# The core holds the scan netlist, taps and macros at 51%, and its shape gives
# the top a 3:2 outline.
export DIE_AREA = 0 0 195.75 144.45
export CORE_AREA = 2.16 2.16 193.59 142.29
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SCRIPT_DIR)/scan_insert.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SCRIPT_DIR)/place_repair.tcl
export SCAN_CHAINS = clk_core:0 clk_core:1

# Clock tree
# The tree is built from the floorplan ahead of the tree builder
# (cts_pockets.tcl), which then finds every clock net buffered and leaves it.
# Each channel between the SRAMs is fed from its mouth, the clock gates stand
# at the mouths or among their registers in the open area, and no clock net
# reaches into two channels (run record slice_tree).
export MCE_SCRIPT_DIR = $(SCRIPT_DIR)
export MCE_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(SCRIPT_DIR)/cts_before_pockets.tcl
export POST_CTS_TCL = $(SCRIPT_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# BUFx12f in SLVT takes 19 to 23 ps at SS into 5 to 20 fF, where BUFx12 in
# LVT takes 30 to 36. The tree's buffer is the tree builder's too, so that
# the builder leaves the tree alone.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export MCE_TREE_BUFFER = $(CTS_BUF_LIST)
# Every clock gate becomes ICGx8DC and drives its leaves itself. The RTL's
# ICGx1 in RVT takes 35 ps into one buffer input and 84 ps into 10 fF.
export MCE_TREE_GATE = ICGx8DC_ASAP7_75t_SL
export MCE_TREE_GATE_LEAVES = 8
export MCE_TREE_LEAF_SINKS = 20
export MCE_TREE_LEAF_REACH = 12
export MCE_TREE_MID_LEVELS = 1
export MCE_TREE_FANOUT = 6
export MCE_TREE_REGION_SINKS = 500
export MCE_TREE_SPAN = 90
# What the groups still differ by is padded after the tree (cts_balance.tcl).
# On the placement estimate the groups came out within 4 ps (one standard
# deviation) of the same offset from their global-route arrival.
export MCE_CLOCK_BALANCE = 1
# The fakeram inputs want about 50 ps of hold, and flat timing reads a few ps
# less than the block alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MCE_CLOCK_LAYERS = M4-M5
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPT_DIR)/route_layers.tcl
export SKIP_REPORT_METRICS = 1
# Repair after global routing works on the worst fifth of the failing
# endpoints with an iteration limit, and repairs no hold (see the script).
export TNS_END_PERCENT = 20
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SCRIPT_DIR)/route_repair.tcl
export MCE_REPAIR_ITERATIONS = 400

# ECO on the routed block
export ECO_ITERATIONS = 300
export ECO_HOLD_MARGIN = 5
