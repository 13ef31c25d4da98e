# Hand-off netlist with power pins and the constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
if {$mode == "func"} {
  write_verilog -include_pwr_gnd $out/${name}_final_pg.v
}

# The mode as sign-off reads it: after the tree, with the extracted
# parasitics, so that every port delay is written against its reference pin.
read_spef $::env(HANDOFF_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${name}_$mode.sdc
