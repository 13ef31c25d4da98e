# Synthesis with register arrays kept as registers under their own names
#
# The flow's script infers a memory from every unpacked register array, and
# its memory passes then merge the words into wider ones before mapping them
# to flip-flops: the rotation CORDIC's rotate_x[0] to [7] (20 bits each in
# the RTL) came out as rotate_x[0] with 55 bits and rotate_x[1] with 80, and
# the RTL match could pair none of them (on the fourth-pass top 1,315 RTL
# registers had no netlist partner). Mapping the memories right after the
# design's hierarchy is read (proc, memory_collect, memory_map) turns each
# such array into one register a word, named as in the RTL
# (g_lane[0].rotate_x[3]), before the passes that widen memories see it. The
# large memories are SRAM macros and are not affected.
#
# The flow's own script is sourced unchanged, through synth_delay.tcl; this
# file only wraps its hierarchy step.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys proc
  yosys memory_collect
  yosys memory_map
}
source $::env(MCE_SCRIPT_DIR)/synth_delay.tcl
