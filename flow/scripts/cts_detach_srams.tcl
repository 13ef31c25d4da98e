# SRAM clock pins leave the clock net before the tree is built
#
# The tree builder puts macros on a tree of their own with a different
# insertion delay, so the SRAMs would be clocked well ahead of the registers
# around them. Each SRAM keeps a note of the registers on its clock net, and
# cts_attach_srams.tcl hangs it on the leaf net that drives the nearest of them.

set ::mce_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers {}
  foreach sink [$net getITerms] {
    set sink_master [[$sink getInst] getMaster]
    if {[$sink isOutputSignal] || [$sink_master isBlock]} continue
    # A clock gate's pin is no register, and the tree hangs it on a delay chain.
    if {[string match ICG* [$sink_master getName]]} continue
    lappend registers [list [[$sink getInst] getName] [[$sink getMTerm] getName]]
  }
  lappend ::mce_sram_clocks [list [$inst getName] [$net getName] $registers]
  $pin disconnect
}
puts "Detached [llength $::mce_sram_clocks] SRAM clock pins"

if {[info exists ::env(MCE_EARLY_BLOCKS)]} {
  source $::env(MCE_SCRIPT_DIR)/cts_detach_blocks.tcl
}
