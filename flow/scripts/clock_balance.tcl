# Clock balancing helpers, shared by the RAM branches and the top's trunks

source /opt/signoff/sdc.tcl

# Macro boxes grown by a halo, where no clock buffer may stand
proc macro_boxes {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre_of $iterm] }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] placed x y
    if {$placed} { return [list $x $y] }
  }
  utl::error FLW 961 "Clock net [$net getName] has no placed driver."
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 966 "Clock net [$net getName] has no driving instance."
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock nets that the hooks draw themselves: trunks, spines, chains, delay cells and port
# and RAM buffers. Once routed they are sparse point-to-point wires, whose resistance and
# capacitance per um differ from those of the builder's leaf nets (CLOCK_OWN_WIRE_RC). The
# slice trunks run on a rule of their own and take CLOCK_TRUNK_WIRE_RC.
if {![info exists ::own_clock_nets]} { set ::own_clock_nets {} }
if {![info exists ::trunk_clock_nets]} { set ::trunk_clock_nets {} }
if {![info exists ::north_clock_nets]} { set ::north_clock_nets {} }

proc own_clock_net {net} {
  lappend ::own_clock_nets [$net getName]
  return $net
}

proc trunk_clock_net {net} {
  lappend ::trunk_clock_nets [$net getName]
  return $net
}

# The north spine and the chains off it run on M4 beside the broadcast buses of the north
# strip. Routed, the spine's nets read 0.117 to 0.129 fF/um of their pins' distance against the
# far trunk's 0.080 to 0.108, and its stages 59 to 68 ps against 46 to 52 by the trunks' figure
# (run 121), so they take a figure of their own (CLOCK_NORTH_WIRE_RC).
proc north_clock_net {net} {
  lappend ::north_clock_nets [$net getName]
  return $net
}

# Double spacing on every routing layer, for the long clock wires: the slice trunks, and the
# top's spines and chains. Made once, and found again by the next hook. At double width as well
# the router left 165 rect-only violations at the wide wires' vias after ten iterations (run
# 119), so the width stays the layer's own.
proc trunk_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule trunk_2s]
  if {$rule ne "NULL" && $rule ne ""} { return $rule }
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  set lowest [[$tech findLayer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "M2"}]] getRoutingLevel]
  set highest [[$tech findLayer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "M7"}]] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} { continue }
    lappend widths [$layer getName] [expr {double([$layer getWidth]) / $dbu}]
    lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name trunk_2s -width $widths -spacing $spacings
  return [$block findNonDefaultRule trunk_2s]
}

# Reduced models of some nets, estimated at one wire figure, in every scene
proc clock_net_models {names resistance capacitance} {
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # The models are kept and set again scene by scene (corner by corner), since each scene
  # has parasitics of its own and the commands reach only the command scene
  set nets {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} { continue }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $drivers] != 1 || ![llength $loads]} { continue }
    lappend nets [list [lindex $drivers 0] $loads]
  }
  set command_scene [sta::cmd_scene]
  set models {}
  set missing 0
  foreach scene [sta::scenes] {
    sta::set_cmd_scene $scene
    foreach entry $nets {
      lassign $entry driver loads
      foreach rf {rise fall} {
        foreach min_max {max min} {
          set pi [sta::find_pi_elmore $driver $rf $min_max]
          if {[llength $pi] != 3} { incr missing; continue }
          set elmores {}
          foreach load $loads {
            lappend elmores $load [sta::find_elmore $driver $load $rf $min_max]
          }
          lappend models [list $scene $driver $rf $min_max $pi $elmores]
        }
      }
    }
  }
  sta::set_cmd_scene $command_scene
  if {$missing} {
    utl::warn FLW 968 "$missing of the hooks' clock nets' models were not found and stay at the clock wire figure."
  }
  return $models
}

# Placement parasitics with the north spine and its chains at CLOCK_NORTH_WIRE_RC, the other
# trunk-rule nets at CLOCK_TRUNK_WIRE_RC, the hooks' other clock nets at CLOCK_OWN_WIRE_RC and
# every other clock net at the level's clock wire figure. The estimator takes one clock
# figure for all clock nets, so each class is estimated at its own figure first, its reduced
# models are kept, and they are set again over a last estimate of all nets at the builder's
# figure.
proc estimate_clock_parasitics {} {
  set classes {}
  set north [expr {[info exists ::env(CLOCK_NORTH_WIRE_RC)] ? $::north_clock_nets : {}}]
  if {[llength $north]} {
    lappend classes [list $north {*}$::env(CLOCK_NORTH_WIRE_RC)]
  }
  set trunks {}
  if {[info exists ::env(CLOCK_TRUNK_WIRE_RC)]} {
    foreach name $::trunk_clock_nets {
      if {$name ni $north} { lappend trunks $name }
    }
  }
  if {[llength $trunks]} {
    lappend classes [list $trunks {*}$::env(CLOCK_TRUNK_WIRE_RC)]
  }
  set own {}
  foreach name $::own_clock_nets {
    if {$name ni $trunks && $name ni $north} { lappend own $name }
  }
  if {[info exists ::env(CLOCK_OWN_WIRE_RC)] && [llength $own]} {
    lappend classes [list $own {*}$::env(CLOCK_OWN_WIRE_RC)]
  }
  if {![llength $classes]} {
    estimate_parasitics -placement
    return
  }
  set models {}
  foreach class $classes {
    lappend models {*}[clock_net_models {*}$class]
  }
  set_clock_wire_rc
  estimate_parasitics -placement
  set command_scene [sta::cmd_scene]
  foreach model $models {
    lassign $model scene driver rf min_max pi elmores
    lassign $pi c2 rpi c1
    sta::set_cmd_scene $scene
    sta::set_pi_model_cmd $driver $rf $min_max $c2 $rpi $c1
    foreach {load elmore} $elmores {
      sta::set_elmore_cmd $driver $load $rf $min_max $elmore
    }
  }
  sta::set_cmd_scene $command_scene
}

# The level's clock wire figure for the builder's nets (CLOCK_WIRE_RC), else M5's
proc set_clock_wire_rc {} {
  if {[info exists ::env(CLOCK_WIRE_RC)]} {
    lassign $::env(CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  } else {
    set_wire_rc -clock -layer M5
  }
}

# A buffer between net and the given loads, which then hang on its output
proc insert_clock_buffer {master name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  # The net takes its own name, since Verilog readers refuse a cell and a wire of one name
  set output [own_clock_net [odb::dbNet_create $block ${name}_net]]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes out a delay buffer that insert_clock_buffer put in, its loads back on its input net
proc remove_clock_buffer {iterm} {
  set buffer [$iterm getInst]
  if {![string match *_pad_* [$buffer getName]]} {
    utl::error FLW 969 "[$buffer getName] is no delay buffer of the tree step."
  }
  set input [[input_of $buffer] getNet]
  set output [$iterm getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  set ::own_clock_nets [lsearch -all -inline -not -exact $::own_clock_nets [$output getName]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

# Register clock pins below some loads of a clock net
proc sinks_below {loads} {
  set sinks {}
  foreach load $loads {
    set inst [$load getInst]
    set name "[$inst getName]/[[$load getMTerm] getName]"
    if {[[$inst getMaster] getType] eq "BLOCK" || [get_property [get_pins $name] is_register_clock]} {
      lappend sinks $name
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set next {}
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} { lappend next $other }
        }
        lappend sinks {*}[sinks_below $next]
      }
    }
  }
  return $sinks
}

# Rising arrival of each clock at a vertex at the slow corner, in seconds: the late arrival
# where CLOCK_BALANCE_ARRIVAL is late, as the clock report judges insertion and skew, else the
# midpoint of early and late that sign-off's port budgets take. At SS the late arrival of the
# top's flops stood 7.9% after the midpoint (run 123), more than the 5% derate alone, so a
# tree balanced to a midpoint target landed about 40 ps later than the target read.
proc clock_times {vertex} {
  if {[info exists ::env(CLOCK_BALANCE_ARRIVAL)] && $::env(CLOCK_BALANCE_ARRIVAL) eq "late"} {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if {$edge eq "rise"} { dict set times $clock $corner $time }
    }
    return $times
  }
  return [::clock_arrival::at_vertex $vertex rise 1]
}

# Mean rising latency of some sinks at the slow corner, in ps, from the last timing update.
# A large group is sampled, since every sink costs a lookup.
proc sampled_latency {sinks clock samples} {
  set total 0.0
  set count 0
  set stride [expr {max(1, [llength $sinks] / $samples)}]
  set seen 0
  foreach name $sinks {
    if {[incr seen] % $stride} { continue }
    set times [clock_times [lindex [[get_pins $name] vertices] 0]]
    if {[dict exists $times $clock slow]} {
      set total [expr {$total + [dict get $times $clock slow]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 962 "No $clock latency at [lindex $sinks 0] and the other sinks."
  }
  return [expr {$total / $count * 1e12}]
}

# Mean latency after a fresh timing update, at about 200 sinks
proc mean_latency {sinks clock} {
  estimate_clock_parasitics
  sta::worst_slack_cmd max
  return [sampled_latency $sinks $clock 200]
}

# What a delay cell adds once routed over its estimate, in ps. The cells of a chain stand
# on one spot, so their nets estimate at almost no wire, while the router joins them with
# short jogs and vias: chains of 8 and 15 cells landed 32 and about 55 ps later than
# estimated (runs 48 and 53), about 4 ps a cell.
proc pad_routed_ps {} {
  expr {[info exists ::env(CLOCK_PAD_ROUTED_PS)] ? $::env(CLOCK_PAD_ROUTED_PS) : 0.0}
}

# Delay buffers ahead of the loads until their sinks reach the target. Each round
# measures one buffer and then puts in 70% of what that step says is missing, because
# the first buffer of a chain also takes the load of the wire and reads fast or slow.
proc pad_to {label net loads sinks clock target {routed ""}} {
  lassign [driver_place $net] x y
  set head $loads
  set count 0
  set now [mean_latency $sinks $clock]
  set start $now
  if {$routed eq ""} { set routed [pad_routed_ps] }
  while {$now + $routed * $count < $target - $::env(CLOCK_TOLERANCE_PS) && $count < 60} {
    set buffer [insert_clock_buffer [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] "${label}_pad_$count" $net $head $x $y]
    set head [list [input_of $buffer]]
    incr count
    set before $now
    set now [mean_latency $sinks $clock]
    set floor [expr {[info exists ::env(CLOCK_PAD_MIN_GAIN_PS)] ? $::env(CLOCK_PAD_MIN_GAIN_PS) : 10.0}]
    set gain [expr {max($now - $before, $floor)}]
    set more [expr {int(0.7 * ($target - $now - $routed * $count) / ($gain + $routed))}]
    for {set i 0} {$i < $more} {incr i} {
      set buffer [insert_clock_buffer [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] "${label}_pad_$count" $net $head $x $y]
      set head [list [input_of $buffer]]
      incr count
    }
    if {$more > 0} {
      set now [mean_latency $sinks $clock]
    }
  }

  # The last round can overshoot by most of a cell (13 ps on a slice trunk), so the cell
  # next to the driver comes out where that lands nearer the target
  set over [expr {$now + $routed * $count - $target}]
  if {$count > 0 && $over > $::env(CLOCK_TOLERANCE_PS)} {
    set block [ord::get_db_block]
    set last [$block findInst "${label}_pad_[expr {$count - 1}]"]
    set below [expr {$count > 1 ? [list [input_of [$block findInst "${label}_pad_[expr {$count - 2}]"]]] : $loads}]
    foreach iterm [$last getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    remove_clock_buffer $output
    incr count -1
    set fewer [mean_latency $sinks $clock]
    if {abs($fewer + $routed * $count - $target) < abs($over)} {
      set now $fewer
    } else {
      insert_clock_buffer [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] "${label}_pad_$count" $net $below $x $y
      incr count
      set now [mean_latency $sinks $clock]
    }
  }
  utl::info FLW 963 [format "%s: %d delay buffers, %.1f ps to %.1f ps, %.1f ps once routed (target %.1f ps)" \
    $label $count $start $now [expr {$now + $routed * $count}] $target]
  return $now
}


# Mean latency of each tap's sinks from one timing update, in ps
proc tap_latencies {taps sink_lists} {
  estimate_clock_parasitics
  sta::worst_slack_cmd max
  lmap tap $taps sinks $sink_lists {sampled_latency $sinks [lindex $tap 2] 100}
}

# Delay cells ahead of every tap at once, round by round, each putting in most of what is
# missing at the delay that the tap's cells gave in the round before
proc balance_taps {taps target} {
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set sink_lists [lmap tap $taps {sinks_below [list [lindex $tap 1]]}]
  set now [tap_latencies $taps $sink_lists]
  set start $now
  set counts [lmap tap $taps {expr 0}]
  set serials $counts
  set floor [expr {[info exists ::env(CLOCK_PAD_MIN_GAIN_PS)] ? $::env(CLOCK_PAD_MIN_GAIN_PS) : 10.0}]
  set units [lmap tap $taps {expr $floor}]
  # The rounds go on until no tap changes, or twelve: run 113's tree step stopped after six
  # with a tap 36 ps under its target
  for {set round 0} {$round < 12} {incr round} {
    set before $now
    set added [lmap tap $taps {expr 0}]
    for {set index 0} {$index < [llength $taps]} {incr index} {
      lassign [lindex $taps $index] name input
      set missing [expr {$target - [lindex $now $index] - [pad_routed_ps] * [lindex $counts $index]}]

      # A tap that overshot gives back the cells next to its load
      if {-$missing > $::env(CLOCK_TOLERANCE_PS) && [lindex $counts $index] > 0} {
        set fewer [expr {min([lindex $counts $index], max(1, int(round(-$missing / ([lindex $units $index] + [pad_routed_ps])))))}]
        set removed 0
        for {set i 0} {$i < $fewer} {incr i} {
          set net [$input getNet]
          if {$net eq "NULL"} {
            utl::warn FLW 974 "$name: its load lost its clock net; no more cells taken out."
            break
          }
          set driver [driver_of $net]
          if {![string match ${name}_pad_* [[$driver getInst] getName]]} { break }
          remove_clock_buffer $driver
          incr removed
        }
        lset counts $index [expr {[lindex $counts $index] - $removed}]
        lset added $index [expr {-$removed}]
        continue
      }

      # Most of what is missing in the first round, all of it once the tap's cells are known
      set share [expr {$round ? 1.0 : 0.8}]
      set more [expr {int(round($share * $missing / ([lindex $units $index] + [pad_routed_ps])))}]
      if {$missing < $::env(CLOCK_TOLERANCE_PS) || $more < 1} { continue }
      # The cells stand at the tap, so that the wire to it stays on the chain's strong buffer.
      # At the chain's start the first cell took the wire over: a tap of run 116's tree step
      # went from 425.1 to 498.2 ps with one cell, and the balancing swung it between the two.
      set net [$input getNet]
      lassign [centre_of $input] x y
      set head [list $input]
      for {set i 0} {$i < $more} {incr i} {
        # Names count on from the cells ever made, since a cell taken out leaves its number
        # to a cell that is still there
        set buffer [insert_clock_buffer $delay_master "${name}_pad_[lindex $serials $index]" $net $head $x $y]
        lset serials $index [expr {[lindex $serials $index] + 1}]
        set head [list [input_of $buffer]]
      }
      lset counts $index [expr {[lindex $counts $index] + $more}]
      lset added $index $more
    }
    if {![llength [lsearch -all -not -exact $added 0]]} { break }
    set now [tap_latencies $taps $sink_lists]

    # A round's gain can read low where the cells' jogs estimate at almost no wire, so the
    # delay a cell is taken from the round, but never under the floor
    for {set index 0} {$index < [llength $taps]} {incr index} {
      set gain [expr {[lindex $now $index] - [lindex $before $index]}]
      set cells [lindex $added $index]
      if {$cells != 0 && $gain / $cells > 0} {
        lset units $index [expr {max($floor, $gain / $cells)}]
      }
    }
  }
  set misses 0
  foreach tap $taps first $start last $now count $counts {
    set routed [expr {$last + [pad_routed_ps] * $count}]
    utl::info FLW 967 [format "%s: %d delay cells, %.1f ps to %.1f ps, %.1f ps once routed (target %.1f ps)" \
      [lindex $tap 0] $count $first $last $routed $target]
    if {abs($routed - $target) > $::env(CLOCK_TOLERANCE_PS)} { incr misses }
  }
  if {$misses} {
    utl::warn FLW 976 "$misses of [llength $taps] taps end more than $::env(CLOCK_TOLERANCE_PS) ps from the target."
  }
  return [lmap last $now count $counts {expr {$last + [pad_routed_ps] * $count}}]
}

# Core clock arrival at SS by the instance that holds each sink, in the log and in the
# reports folder. A slice's flops count at its pin's arrival and the mean depth of its tree
# (SLICE_VIEWS), since the top sees the slice as one cell.
proc report_clock_groups {label} {
  estimate_clock_parasitics
  sta::worst_slack_cmd max
  set inside 0.0
  if {[info exists ::env(SLICE_VIEWS)] && [file exists $::env(SLICE_VIEWS)/gme_slice_slow.latency]} {
    set file [open $::env(SLICE_VIEWS)/gme_slice_slow.latency]
    set inside [expr {[string trim [read $file]] + \
      ([info exists ::env(CLOCK_SLICE_INSIDE_ROUTED_PS)] ? $::env(CLOCK_SLICE_INSIDE_ROUTED_PS) : 0)}]
    close $file
  }
  # The controller's own flops are those on the core clock's port buffer
  set controller {}
  set port [get_pins -quiet core_clk_port/Y]
  if {$port ne ""} {
    foreach cell [get_fanout -from $port -flat -levels 1 -only_cells] { lappend controller [get_full_name $cell] }
  }
  set blocks [expr {[info exists ::env(CTS_TRUNK_MASTERS)] ? $::env(CTS_TRUNK_MASTERS) : {}}]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set times [clock_times [lindex [$pin vertices] 0]]
    set name [get_full_name $pin]
    set path [split $name /]
    if {[dict exists $times core_clk slow]} {
      set time [expr {[dict get $times core_clk slow] * 1e12}]
    } elseif {[dict exists $times fab_clk slow]} {
      dict lappend groups fab_clk [expr {[dict get $times fab_clk slow] * 1e12}]
      continue
    } else {
      continue
    }
    set inst [[ord::get_db_block] findInst [lindex $path 0]]
    set block [expr {[llength $path] == 2 && $inst ne "NULL" && [[$inst getMaster] getName] in $blocks}]
    if {$block} {
      set time [expr {$time + $inside}]
    }
    if {[join [lrange $path 0 end-1] /] in $controller} {
      set group controller
    } elseif {[string match *u_lockup* [lindex $path 0]]} {
      set group lockups
    } elseif {[llength $path] > 2 || $block} {
      set group [lindex $path 0]
    } else {
      set group gme_top
    }
    dict lappend groups $group $time
  }
  set file [open $::env(REPORTS_DIR)/clock_groups_$label.tsv w]
  puts $file "group\tsinks\tearliest_ps\tmean_ps\tlatest_ps"
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set line [format "%s\t%d\t%.1f\t%.1f\t%.1f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    puts $file $line
    utl::info FLW 979 "Clock groups $label: [join [split $line \t] { }]"
  }
  close $file
}
