# Clock network kept as built during timing repair
#
# With MCE_CLOCK_DONT_TOUCH, every buffer and inverter that drives a clock
# net, and the net itself, is marked dont_touch before repair. On the top's
# first tree of the fourth pass, setup repair after balancing had swapped
# 25 pad cells and 3 tree buffers on one branch to SLVT: the clock gate of
# u_bf_input.g_entry[1] then arrived about 100 ps earlier than with the
# branch as built, and hold at the scan paths from its registers stood at
# -277 ps after repair (6,817 hold buffers), against -173 ps (2,441) with
# the network kept.
if {[info exists ::env(MCE_CLOCK_DONT_TOUCH)] && $::env(MCE_CLOCK_DONT_TOUCH)} {
  set clock_cells {}
  set clock_nets {}
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      # Buffers and inverters only: a clock gate kept whole also bars
      # buffers on its enable (RSZ-3006 in repair_design), so clock gates
      # marked by an earlier stage are released.
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend clock_cells [$inst getName]
      } elseif {[$inst isDoNotTouch]} {
        lappend released [$inst getName]
      }
    }
  }
  set clock_cells [lsort -unique $clock_cells]
  if {[llength $clock_cells]} {
    set_dont_touch [get_cells $clock_cells]
  }
  set released [lsort -unique $released]
  if {[llength $released]} {
    unset_dont_touch [get_cells $released]
  }
  if {[llength $clock_nets]} {
    set_dont_touch [get_nets $clock_nets]
  }
  puts "Clock network kept from repair: [llength $clock_cells] buffers and inverters,\
    [llength $clock_nets] nets; [llength $released] other cells released"
}
