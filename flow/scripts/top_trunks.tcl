# Slice trunks from the controller, matched at the slice pins, and the top's own trees
# delayed so that every flop of both levels lands at about the same time

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set step [expr {round($::env(TRUNK_STEP_UM) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

source [file dirname [info script]]/clock_balance.tcl
set_propagated_clock [all_clocks]

# Macro boxes with their halos, where no clock buffer may stand
set ::blocked [macro_boxes $halo]

# The trunks leave the controller side by side along the south strip. On minimum width and
# spacing the near trunks' first segments read 0.18 to 0.24 fF/um once routed, against 0.08
# on the far trunk's segments, so each trunk net takes double spacing.
set trunk_rule [trunk_rule]

proc free_x {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return [free_x [expr {$x1 + 1}] $y]
    }
  }
  return $x
}

# Trunks: buffers every step along the south strip from the root, then up to the slice pin
set trunks {}
foreach entry $::trunk_clock_pins {
  lassign $entry inst pin root_name
  set root [$block findNet $root_name]
  lassign [driver_place $root] x0 y0
  lassign [centre_of $pin] x1 y1
  set y1 [expr {$y1 - 2 * $halo}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $root
  set first ""
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
      set x [free_x $x $y]
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set name "[$inst getName]_trunk_$stage"
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set output [trunk_clock_net [own_clock_net [odb::dbNet_create $block ${name}_net]]]
    $output setSigType CLOCK
    $output setNonDefaultRule $trunk_rule
    [input_of $buffer] connect $net
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$first eq ""} { set first [input_of $buffer] }
    set net $output
  }
  $pin connect $net

  # The lockups of the chains that leave this slice hang on its trunk end through one buffer
  # of their own at their centre. Hung on the end net itself (run 46), they stood 60 to 160 um
  # from the last trunk buffer, their clock pins saw 196.7 ps of slew at TT, and their stubs
  # loaded the slice pin's net, which the trunk balancing measures.
  set lockup_pins {}
  foreach entry $::lockup_clock_pins {
    lassign $entry sender clock_pin
    if {$sender eq [$inst getName]} { lappend lockup_pins $clock_pin }
  }
  set lockups [llength $lockup_pins]
  if {$lockups} {
    set xs [lmap lockup $lockup_pins {lindex [centre_of $lockup] 0}]
    set ys [lmap lockup $lockup_pins {lindex [centre_of $lockup] 1}]
    set lx [expr {round([tcl::mathop::+ {*}$xs] / $lockups)}]
    set ly [expr {round([tcl::mathop::+ {*}$ys] / $lockups)}]
    set name "[$inst getName]_lockups"
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_LOCKUP_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [input_of $buffer] connect $net
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    foreach lockup $lockup_pins { $lockup connect $output }
    $buffer setLocation [free_x $lx $ly] $ly
    $buffer setPlacementStatus PLACED
  }
  lappend trunks [list [$inst getName] $root $first "[$inst getName]/[[$pin getMTerm] getName]"]
  utl::info FLW 964 [format "Trunk of %s: %d buffers over %.0f um, %d lockup latches at its end." \
    [$inst getName] [expr {$stages + 1}] [expr {double($length) / $dbu}] $lockups]
}

# The trunks are matched to the slowest at the slice pins, and their flops land a slice
# tree's depth later. The top's taps aim at that too, unless the latest core tap as built,
# which no delay cell can speed up, stands more than CLOCK_TARGET_BELOW_LATEST_PS after it:
# then everything aims at that much before the latest tap, the trunks included. In run 115
# 57 of the top's 109 taps stood after the slices' flops (latest 611.3 ps against 462.5 ps).
# Each tap's chain starts with a buffer at its spine node and its delay cells stand at the
# tap, so a tap's latency as built is what it keeps if it gets no cell.
set slowest 0.0
foreach trunk $trunks {
  lassign $trunk name root first sink
  set slowest [expr {max($slowest, [mean_latency [list $sink] core_clk])}]
}
set file [open $::env(SLICE_VIEWS)/gme_slice_slow.latency]
set inside [expr {[string trim [read $file]] + \
  ([info exists ::env(CLOCK_SLICE_INSIDE_ROUTED_PS)] ? $::env(CLOCK_SLICE_INSIDE_ROUTED_PS) : 0)}]
close $file
set target [expr {$slowest + $inside}]
utl::info FLW 965 [format "Slice pins at %.1f ps, slice flops %.1f ps inside, at %.1f ps." $slowest $inside $target]

if {[info exists ::clock_taps] && [llength $::clock_taps]} {
  # The fabric's taps are timed on core_clk (CLOCK_TAP_ROOTS), which reaches them through the
  # fabric root's capture input only with test_mode free, so the tree step's case analysis is
  # lifted while the taps are measured and balanced. core_clk takes no other path with it free.
  set lifted [expr {[info exists ::env(CTS_CASE_ANALYSIS)] ? $::env(CTS_CASE_ANALYSIS) : {}}]
  foreach {port value} $lifted { unset_case_analysis [get_ports $port] }
  set sink_lists [lmap tap $::clock_taps {sinks_below [list [lindex $tap 1]]}]
  set built [tap_latencies $::clock_taps $sink_lists]
  set core {}
  foreach tap $::clock_taps time $built sinks $sink_lists {
    if {[lindex $tap 2] eq "core_clk"} { lappend core [list [lindex $tap 0] $time [llength $sinks]] }
  }
  set core [lsort -real -decreasing -index 1 $core]
  foreach entry [lrange $core 0 9] {
    utl::info FLW 981 [format "Latest core taps as built: %s at %.1f ps, %d sinks" {*}$entry]
  }
  lassign [lindex $core 0] last latest
  if {[info exists ::env(CLOCK_TARGET_BELOW_LATEST_PS)] && \
      $latest - $::env(CLOCK_TARGET_BELOW_LATEST_PS) > $target + $::env(CLOCK_TOLERANCE_PS)} {
    set target [expr {$latest - $::env(CLOCK_TARGET_BELOW_LATEST_PS)}]
    utl::info FLW 978 [format "The top's latest core tap %s at %.1f ps sets the target at %.1f ps." $last $latest $target]
  }
  if {[info exists ::env(CLOCK_INSERTION_DESIGN_PS)] && \
      max($latest, $target) + $::env(CLOCK_TAP_SPREAD_PS) > $::env(CLOCK_INSERTION_DESIGN_PS)} {
    utl::warn FLW 982 [format "Latest core tap at %.1f ps and target at %.1f ps leave the insertion over %s ps." \
      $latest $target $::env(CLOCK_INSERTION_DESIGN_PS)]
  }
  balance_taps $::clock_taps $target
  foreach {port value} $lifted { set_case_analysis $value [get_ports $port] }
}

# A tree study leaves the trunks as built
if {![info exists ::env(CTS_TREE_ONLY)] || !$::env(CTS_TREE_ONLY)} {
  foreach trunk $trunks {
    lassign $trunk name root first sink
    pad_to ${name}_trunk $root [list $first] [list $sink] core_clk [expr {$target - $inside}] $::env(CLOCK_TRUNK_PAD_ROUTED_PS)
  }
}
set ::clock_target $target
set trunk_inputs [lmap trunk $trunks {lindex $trunk 2}]
proc tapped {name} {
  if {![info exists ::env(CLOCK_TAP_ROOTS)]} { return 0 }
  foreach {pattern clock} $::env(CLOCK_TAP_ROOTS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set roots {}
foreach {root_name clock} $::env(TRUNK_ROOTS) {
  if {![tapped $root_name]} {
    lappend roots [$block findNet $root_name] $clock
  }
}
foreach trunk $trunks {
  if {![tapped [[lindex $trunk 1] getName]]} {
    lappend roots [lindex $trunk 1] core_clk
  }
}
foreach {root clock} $roots {
  set root_name [$root getName]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $trunk_inputs $iterm] < 0 && \
        ![string match *_trunk_pad_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} { continue }
  # Delay cells take the root name without its escapes, which the SPEF reader refuses
  set label [string map {\\ "" \[ _ \] _ / _} $root_name]
  pad_to $label $root $loads [sinks_below $loads] $clock $target
}


detailed_placement
global_connect
