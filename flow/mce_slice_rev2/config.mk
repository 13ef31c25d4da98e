# mce_slice, revision 2: revision 1's netlist in the shorter slice

include $(dir $(DESIGN_CONFIG))../mce_slice/config.mk

REVISION_DIR := $(PROJECT_DIR)/flow/mce_slice_rev2
REVISION_1 ?= $(PROJECT_DIR)/build/flow/mce_slice/results/asap7/mce_slice/base

# Floorplan
# The core loses 4.73 um of height along its north edge, where only logic
# stands, so the memory row on the south edge stays where it was. The same
# cells then fill 52.8% of the core.
export DIE_AREA = 0 0 195.75 139.72
export CORE_AREA = 2.16 2.16 193.59 137.56

# Placement
# Every pin stays where revision 1's placement put it (pins.tcl). The pins
# are fixed at the floorplan, so global placement starts from them.
export MCE_PIN_REFERENCE = $(REVISION_1)/3_place.odb
export IO_CONSTRAINTS = $(REVISION_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(REVISION_DIR)/pins.tcl
