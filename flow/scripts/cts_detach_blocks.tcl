# Hardened blocks leave the clock net before the tree is built
#
# The tree builder hangs the slices on its macro tree with the clock gates,
# and cts_balance.tcl then pads every other group up to the slices' late
# internal arrival, each behind its own chain: on the fifth-pass top about
# 600 ps of every register's 950 ps clock path was its own, and the 5% clock
# derate on those unshared paths cost 81 ps of setup and 88 ps of hold
# (make top-clock-derate). Without the blocks the tree covers only the
# level's own registers and gates; cts_attach_blocks.tcl gives the blocks a
# short branch of their own from the clock root, and the rest a common trunk.
# MCE_EARLY_BLOCKS names the block masters.

set ::mce_block_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $::env(MCE_EARLY_BLOCKS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} continue
    lappend ::mce_block_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {![llength $::mce_block_clocks]} {
  utl::error FLW 751 "No clock pin found on the blocks $::env(MCE_EARLY_BLOCKS)."
}
puts "Detached [llength $::mce_block_clocks] block clock pins: $::mce_block_clocks"
