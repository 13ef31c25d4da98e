# mce_top, revision 2: revision 1's netlist in the reduced outline

include $(dir $(DESIGN_CONFIG))../mce_top/config.mk

REVISION_DIR := $(PROJECT_DIR)/flow/mce_top_rev2
REVISION_1 ?= $(PROJECT_DIR)/build/flow/mce_top/results/asap7/mce_top/base

# Libraries
# Revision 2's own slice, one Liberty a corner
SLICE_VIEWS = $(PROJECT_DIR)/build/rev2/flow/mce_slice/views
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rev2/flow/mce_slice/results/asap7/mce_slice/eco_vt/6_final.gds
# The typical corner serves only the top's own typical view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/mce_slice_typical.lib

# Floorplan
# The die gives up 25.344 um along its south edge, 8% of revision 1's height
# rounded up to the 0.192 um that M4 and M6 tracks share, so that the west
# and east pins keep their tracks when they keep their distance from the
# north edge. Margins of 3 um, a 6 um row channel and slices 4.73 um shorter
# take it up (macros.tcl).
export DIE_AREA = 0 0 475.17 291.436
export CORE_AREA = 2.16 2.16 473.01 289.276
export MACRO_PLACEMENT_TCL = $(REVISION_DIR)/macros.tcl
# The row channel keeps its rows, for the pass-through hop's repeaters that
# placement puts there (see below).
export MCE_PLAIN_ROW_CHANNEL = 0

# Placement
# Every pin takes revision 1's place (pins.tcl), fixed at the floorplan.
export MCE_PIN_REFERENCE = $(REVISION_1)/3_place.odb
export IO_CONSTRAINTS = $(REVISION_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(REVISION_DIR)/pins.tcl
# The hop's repeaters are left to placement: the script that places them on
# each bit's line stopped at the lowest west pin, which lies level with the
# row channel here (FLW-0764, no free site near 6.876, 141.036 um).
export PRE_GLOBAL_PLACE_TCL =
# The spine is 25 um shorter than in revision 1 and holds the same logic.
# At revision 1's 0.60 global placement put a CORDIC lane's logic on both
# sides of the south-east slice, in the spine and in the east strip, and
# those nets were then kept from repair as crossing nets (-575 ps on the
# placement estimate).
export PLACE_DENSITY = 0.72
# At revision 1's 1.03 global placement diverged at iteration 1,940
# (GPL-0307, overflow 0.34 and the wire length rising).
export MAX_PLACE_STEP_COEF = 1.02
export PRE_RESIZE_TCL = $(REVISION_DIR)/place_crossing_nets.tcl
export POST_RESIZE_TCL = $(REVISION_DIR)/place_repair.tcl

# Clock tree
# Revision 1's slice arrival until revision 2's routed slice is measured
export MCE_MACRO_CLOCK_LATENCY = mce_slice 618
