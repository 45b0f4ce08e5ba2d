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

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement

puts "Tree before repair"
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
repair_timing_helper {*}[expr {[info exists ::env(CTS_REPAIR_ARGS)] ? $::env(CTS_REPAIR_ARGS) : ""}]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "Tree after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -digits 1
}
