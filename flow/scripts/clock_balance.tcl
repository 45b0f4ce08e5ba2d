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

proc centre_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer between net and the given loads, which then hang on its output
proc insert_clock_buffer {master name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  # The net takes its own name, since Verilog readers refuse a cell and a wire of one name
  set output [odb::dbNet_create $block ${name}_net]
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

# Mean rising latency of some sinks at the slow corner, in ps, from the last timing update.
# A large group is sampled, since every sink costs a lookup.
proc sampled_latency {sinks clock samples} {
  set total 0.0
  set count 0
  set stride [expr {max(1, [llength $sinks] / $samples)}]
  set seen 0
  foreach name $sinks {
    if {[incr seen] % $stride} { continue }
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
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
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [sampled_latency $sinks $clock 200]
}

# Delay buffers ahead of the loads until their sinks reach the target. Each round
# measures one buffer and then puts in 70% of what that step says is missing, because
# the first buffer of a chain also takes the load of the wire and reads fast or slow.
proc pad_to {label net loads sinks clock target} {
  lassign [driver_place $net] x y
  set head $loads
  set count 0
  set now [mean_latency $sinks $clock]
  set start $now
  while {$now < $target - $::env(CLOCK_TOLERANCE_PS) && $count < 60} {
    set buffer [insert_clock_buffer [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] "${label}_pad_$count" $net $head $x $y]
    set head [list [input_of $buffer]]
    incr count
    set before $now
    set now [mean_latency $sinks $clock]
    set floor [expr {[info exists ::env(CLOCK_PAD_MIN_GAIN_PS)] ? $::env(CLOCK_PAD_MIN_GAIN_PS) : 10.0}]
    set gain [expr {max($now - $before, $floor)}]
    set more [expr {int(0.7 * ($target - $now) / $gain)}]
    for {set i 0} {$i < $more} {incr i} {
      set buffer [insert_clock_buffer [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] "${label}_pad_$count" $net $head $x $y]
      set head [list [input_of $buffer]]
      incr count
    }
    if {$more > 0} {
      set now [mean_latency $sinks $clock]
    }
  }
  utl::info FLW 963 [format "%s: %d delay buffers, %.1f ps to %.1f ps (target %.1f ps)" \
    $label $count $start $now $target]
  return $now
}


# Mean latency of each tap's sinks from one timing update, in ps
proc tap_latencies {taps sink_lists} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lmap tap $taps sinks $sink_lists {sampled_latency $sinks [lindex $tap 2] 100}
}

# Delay cells ahead of every tap at once, a few rounds, each putting in most of what is
# missing at the delay that the tap's cells gave in the round before
proc balance_taps {taps target} {
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set sink_lists [lmap tap $taps {sinks_below [list [lindex $tap 1]]}]
  set now [tap_latencies $taps $sink_lists]
  set start $now
  set counts [lmap tap $taps {expr 0}]
  set units [lmap tap $taps {expr 14.0}]
  for {set round 0} {$round < 5} {incr round} {
    set before $now
    set added [lmap tap $taps {expr 0}]
    for {set index 0} {$index < [llength $taps]} {incr index} {
      lassign [lindex $taps $index] name input
      set missing [expr {$target - [lindex $now $index]}]
      set more [expr {int(0.8 * $missing / [lindex $units $index])}]
      if {$missing < $::env(CLOCK_TOLERANCE_PS) || $more < 1} { continue }
      set net [$input getNet]
      lassign [driver_place $net] x y
      set head [list $input]
      set count [lindex $counts $index]
      for {set i 0} {$i < $more} {incr i} {
        set buffer [insert_clock_buffer $delay_master "${name}_pad_$count" $net $head $x $y]
        set head [list [input_of $buffer]]
        incr count
      }
      lset counts $index $count
      lset added $index $more
    }
    if {[tcl::mathop::+ {*}$added] == 0} { break }
    set now [tap_latencies $taps $sink_lists]
    for {set index 0} {$index < [llength $taps]} {incr index} {
      set gain [expr {[lindex $now $index] - [lindex $before $index]}]
      if {[lindex $added $index] > 0 && $gain > 0} {
        lset units $index [expr {max(5.0, $gain / [lindex $added $index])}]
      }
    }
  }
  foreach tap $taps first $start last $now count $counts {
    utl::info FLW 967 [format "%s: %d delay cells, %.1f ps to %.1f ps (target %.1f ps)" \
      [lindex $tap 0] $count $first $last $target]
  }
}
