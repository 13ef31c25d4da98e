# Ahead of the clock tree: the tree from the floorplan

# The SRAM clock pins stay on the clock net and get leaves of their own, so
# there is nothing for cts_attach_srams.tcl to hang back.
set ::mce_sram_clocks {}
source $::env(MCE_SCRIPT_DIR)/cts_pockets.tcl
