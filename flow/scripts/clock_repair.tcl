# Clock tree repair: RAM clock pins back on the tree, port budgets against the tree, timing repair

set block [ord::get_db_block]

# RAM clock pins: a buffer beside each RAM, since each clock pin loads 25 fF, delayed from
# the root so that the RAM lands at the mean latency of that root's flops
source [file dirname [info script]]/clock_balance.tcl
set_propagated_clock [all_clocks]

# Trunks of the hardened blocks first, since they set the latency that every branch aims at
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}

set ram_master [[ord::get_db] findMaster $::env(CLOCK_RAM_BUFFER)]
set targets [dict create]
foreach root_name [lsort -unique [lmap entry $::hung_clock_pins {lindex $entry 2}]] {
  set loads {}
  foreach iterm [[$block findNet $root_name] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[info exists ::clock_target]} {
    dict set targets $root_name $::clock_target
  } else {
    dict set targets $root_name [mean_latency [sinks_below $loads] $::env(CLOCK_RAM_CLOCK)]
  }
}
set rams [dict create]
foreach entry $::hung_clock_pins {
  lassign $entry inst iterm root_name
  dict lappend rams $inst $iterm
  dict set ram_roots $inst $root_name
}
dict for {inst pins} $rams {
  set root [$block findNet [dict get $ram_roots $inst]]
  lassign [centre_of [lindex $pins 0]] x y
  set label "[string map {\\ "" / _ \[ _ \] _} [$inst getName]]_clock"
  set driver [insert_clock_buffer $ram_master $label $root $pins $x $y]
  set names [lmap pin $pins {string cat [$inst getName] / [[$pin getMTerm] getName]}]
  pad_to $label $root [list [input_of $driver]] $names $::env(CLOCK_RAM_CLOCK) \
    [dict get $targets [dict get $ram_roots $inst]]
}

# Clock gate clones took their gates' enable nets, so those nets are repaired again. The
# tree was built with test_mode held at 0, which also holds scan_en_int and so every scan
# enable at 0, and repair_design skips a constant net. It therefore runs with test_mode
# free, and the timing repair below again with test_mode at 0, as the tree was built.
if {[info exists ::env(CTS_CASE_ANALYSIS)]} {
  foreach {port value} $::env(CTS_CASE_ANALYSIS) {
    unset_case_analysis [get_ports $port]
  }
}
estimate_clock_parasitics
repair_design
if {[info exists ::env(CTS_CASE_ANALYSIS)]} {
  foreach {port value} $::env(CTS_CASE_ANALYSIS) {
    set_case_analysis $value [get_ports $port]
  }
}

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_clock_parasitics

# Block clock pins at SS, before and after the repair, since the repair's own updates of
# the parasitics must keep the own nets' models (clock_balance.tcl)
proc report_block_pins {when} {
  sta::worst_slack_cmd max
  foreach entry $::trunk_clock_pins {
    lassign $entry inst iterm root_name
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    puts [format "Block clock pin %s %s: %.1f ps" $when $name [sampled_latency [list $name] $::env(CLOCK_RAM_CLOCK) 1]]
  }
}

puts "Tree before repair"
report_block_pins "before repair"
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  report_clock_groups tree
}
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A tree study stops here, with the tree as built
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  detailed_placement
  return
}

# The kit's hold cells delay a chain hop for less area than buffers, but the platform's
# don't-use list bars them with the other xp cells
if {[info exists ::env(CTS_HOLD_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
}
set repair_args [expr {[info exists ::env(CTS_REPAIR_ARGS)] ? $::env(CTS_REPAIR_ARGS) : ""}]

# With the sign-off modes repaired after this step, one session a mode (mode_repair.tcl),
# the flow SDC repairs only setup here. Hold is then bought against the modes and corners
# as sign-off times them, not against every clock at once.
if {[info exists ::env(CTS_MODE_REPAIR)] && $::env(CTS_MODE_REPAIR)} {
  repair_timing_helper -setup {*}$repair_args
} else {
  repair_timing_helper {*}$repair_args
}
report_block_pins "as the repair left them"
detailed_placement
check_placement -verbose
global_connect
estimate_clock_parasitics

puts "Tree after repair"
report_block_pins "after repair"
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  report_clock_groups repaired
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -digits 1
}
