# Core insertion and skew through the hierarchy, shift phase separation and clock-path slew

source [file join [file dirname [info script]] own_lib.tcl]

set work [own_work clock_report]
set script [file normalize [info script]]

# Targets in ps
set insertion_limit 600
set skew_limit 100
set trunk_limit 330
set tree_limit 250
set trunk_match_limit 40
set separation_limit 800
set phase_step 1000
set port_skew_share 0.05

# Flop and latch clock pins, each with its instance and master
proc sinks {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      lappend found $pin
    }
  }
  return $found
}

# Clock pins of the RAMs, which the insertion and skew cover with the flops. all_registers
# gives the register file's read clock and not its write clock, so the pins are named by master.
set ram_clock_pins {fakeram7_2048x39 {clk} fakeregfile_128x64 {rclk wclk}}

proc ram_pins {} {
  set found {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![dict exists $::ram_clock_pins $master]} {
      continue
    }
    foreach name [dict get $::ram_clock_pins $master] {
      set pin [get_pins -quiet [get_full_name $inst]/$name]
      if {$pin eq ""} {
        error "[get_full_name $inst] ($master) has no pin $name"
      }
      lappend found $pin
    }
  }
  return $found
}

proc is_lockup {pin} {
  string match DLL* [get_property [$pin instance] ref_name]
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# Late and early arrival of the rising edge, less the edge time of the clock
proc latency {pin offset} {
  list [expr {[get_property $pin arrival_max_rise] - $offset}] [expr {[get_property $pin arrival_min_rise] - $offset}]
}

# The controller's own flops ahead of the root cells: those that the core clock's port
# buffer drives directly
proc controller_flops {} {
  set found {}
  set buffer [get_pins -quiet core_clk_port/Y]
  if {$buffer eq ""} {
    return $found
  }
  foreach cell [get_fanout -from $buffer -flat -levels 1 -only_cells] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set found [get_full_name $cell] 1
    }
  }
  return $found
}

# Insertion and skew of core_clk over every flop and RAM clock pin of both levels behind the
# root cells, and the split at the slice pins. The controller's own flops ahead of the root cells (the capture
# handshake and the mode synchronizers) are a group of their own.
proc core_clock {mode corner slices} {
  set late {}
  set early {}
  set controller {}
  set lockups {}
  set by_slice {}
  set by_group {}
  set ahead [controller_flops]
  set table [open [file join $::work core_${mode}_$corner.tsv] w]
  puts $table "clock_pin\tlate_ps\tearly_ps\tgroup"
  set rams [ram_pins]
  set ram_count 0
  foreach pin [concat [sinks] $rams] {
    if {[clock_names $pin] ne "core_clk"} {
      continue
    }
    lassign [latency $pin 0] max min
    set name [get_full_name $pin]
    if {[dict exists $ahead [get_full_name [$pin instance]]]} {
      lappend controller $max
      puts $table [format "%s\t%.1f\t%.1f\tcontroller" $name $max $min]
      continue
    }
    # The lockup latches between slices take the sending slice's clock at its pin, a slice
    # tree's depth ahead of its flops, by design; they are no flops and form a group of
    # their own, and their crossings are judged in shift
    if {[is_lockup $pin]} {
      lappend lockups $max
      puts $table [format "%s\t%.1f\t%.1f\tlockup" $name $max $min]
      continue
    }
    lappend late $max
    lappend early $min
    set kind roots
    if {$pin in $rams} {
      set kind ram
      incr ram_count
    }
    puts $table [format "%s\t%.1f\t%.1f\t%s" $name $max $min $kind]
    set path [split $name /]
    dict lappend by_group [expr {[llength $path] > 2 ? [lindex $path 0] : "gme_top"}] $max
    # The slice tree's share is the specification's, from the clock pin to a flop
    foreach slice $slices {
      if {$kind eq "roots" && [string first $slice/ $name] == 0} {
        dict lappend by_slice $slice $max
      }
    }
  }
  close $table
  if {![llength $late]} {
    error "$mode: no flop is clocked by core_clk"
  }

  # Late arrival by the instance that holds each sink, with the controller's own flops and the
  # lockups as groups of their own: what sets the insertion and what sets the skew
  set table [open [file join $::work core_${mode}_${corner}_groups.tsv] w]
  puts $table "group\tsinks\tearliest_ps\tmean_ps\tlatest_ps"
  dict set by_group controller $controller
  dict set by_group lockups $lockups
  foreach group [lsort [dict keys $by_group]] {
    set times [dict get $by_group $group]
    if {![llength $times]} { continue }
    puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  close $table
  set prefix ${mode}_${corner}
  set insertion [tcl::mathfunc::max {*}$late]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
  if {$ram_count != [llength $rams]} {
    error "$mode: [expr {[llength $rams] - $ram_count}] of [llength $rams] RAM clock pins get no core_clk"
  }
  set results [list ${prefix}_core_flops [expr {[llength $late] - $ram_count}] \
    ${prefix}_core_ram_clock_pins $ram_count ${prefix}_core_insertion_ps [format %.1f $insertion] \
    ${prefix}_core_skew_ps [format %.1f $skew] ${prefix}_controller_flops [llength $controller]]
  if {[llength $controller]} {
    lappend results ${prefix}_controller_insertion_ps [format %.1f [tcl::mathfunc::max {*}$controller]] \
      ${prefix}_controller_skew_ps \
      [format %.1f [expr {[tcl::mathfunc::max {*}$controller] - [tcl::mathfunc::min {*}$controller]}]]
  }
  lappend results ${prefix}_lockups [llength $lockups]
  if {[llength $lockups]} {
    lappend results ${prefix}_lockup_latest_ps [format %.1f [tcl::mathfunc::max {*}$lockups]] \
      ${prefix}_lockup_earliest_ps [format %.1f [tcl::mathfunc::min {*}$lockups]]
  }

  # Trunk: arrival at the first cells inside each slice clock pin
  set trunks {}
  set trees {}
  foreach slice $slices {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend entry $pin
      }
    }
    if {![llength $entry] || ![dict exists $by_slice $slice]} {
      error "$mode: no clock reaches the flops of $slice"
    }
    set trunk [tcl::mathfunc::min {*}[lmap pin $entry {get_property $pin arrival_max_rise}]]
    set tree [expr {[tcl::mathfunc::max {*}[dict get $by_slice $slice]] - $trunk}]
    lappend trunks $trunk
    lappend trees $tree
    lappend results ${prefix}_trunk_${slice}_ps [format %.1f $trunk] ${prefix}_tree_${slice}_ps [format %.1f $tree]
  }
  lappend results ${prefix}_trunk_max_ps [format %.1f [tcl::mathfunc::max {*}$trunks]] \
    ${prefix}_trunk_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$trunks] - [tcl::mathfunc::min {*}$trunks]}]] \
    ${prefix}_tree_max_ps [format %.1f [tcl::mathfunc::max {*}$trees]]
  return $results
}

# Registers that launch to or capture from a port, against the mean arrival of
# their clock over every flop of both levels. Functional ports are idle in shift,
# and the scan ports are held in the other modes.
proc port_registers {mode corner} {
  set clocks_of {}
  set arrival_of {}
  set sums {}
  foreach pin [sinks] {
    set clocks [clock_names $pin]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [lindex $clocks 0]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set inst [get_full_name [$pin instance]]
    dict set clocks_of $inst $clock
    dict set arrival_of $inst $arrival
    dict lappend sums $clock $arrival
  }

  set skipped {core_clk fab_clk test_clk test_mode scan_en core_rst_n fab_rst_n scan_ph0_out}
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skipped || [string match scan_* $name] != ($mode eq "shift")} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [$pin instance]] 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [$pin instance]] 1
      }
    }
  }

  set by_clock {}
  foreach inst [dict keys $found] {
    if {[dict exists $clocks_of $inst]} {
      dict lappend by_clock [dict get $clocks_of $inst] $inst
    }
  }
  if {![dict size $by_clock]} {
    error "$mode: no register on a port path"
  }
  set results {}
  set table [open [file join $::work port_registers_${mode}_$corner.tsv] w]
  puts $table "register\tclock\tarrival_ps\tfrom_mean_ps"
  dict for {clock registers} $by_clock {
    set all [dict get $sums $clock]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set worst 0.0
    foreach inst $registers {
      set offset [expr {[dict get $arrival_of $inst] - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      puts $table [format "%s\t%s\t%.1f\t%.1f" $inst $clock [dict get $arrival_of $inst] $offset]
    }
    set limit [expr {$::port_skew_share * [get_property [get_clocks $clock] period]}]
    lappend results ${mode}_${corner}_port_registers_$clock [llength $registers] \
      ${mode}_${corner}_port_skew_${clock}_ps [format %.1f $worst] \
      ${mode}_${corner}_port_skew_limit_${clock}_ps [format %.1f $limit]
  }
  close $table
  return $results
}

# Phase of every flop in shift, the separation of adjacent phases over all flops,
# and across each lockup to the first flop of the next slice's chain
proc shift_phases {corner slices} {
  set late {0 {} 1 {} 2 {} 3 {}}
  set early {0 {} 1 {} 2 {} 3 {}}
  set phase_of {}
  set table [open [file join $::work phases_$corner.tsv] w]
  puts $table "flop\tphase\tlate_ps\tearly_ps"
  foreach pin [sinks] {
    set clocks [clock_names $pin]
    set phases [lsearch -all -inline -regexp $clocks {^shift_ph[0-3]$}]
    if {![llength $phases]} {
      # The divider, the controller and their synchronizers run on test_clk
      # and core_clk in shift, and are not scanned
      if {[string first u_clock_reset/ [get_full_name $pin]] == 0} {
        continue
      }
      error "shift: [get_full_name $pin] gets no shift phase ([join $clocks { }])"
    }
    if {[llength $phases] > 1} {
      error "shift: [get_full_name $pin] gets [join $phases { and }]"
    }
    set phase [string index [lindex $phases 0] end]
    lassign [latency $pin [expr {$phase * $::phase_step}]] max min
    dict set phase_of [get_full_name [$pin instance]] [list $phase $max $min]
    # The separation holds at every flop; a lockup is judged at its crossing below
    if {![is_lockup $pin]} {
      dict lappend late $phase $max
      dict lappend early $phase $min
    }
    puts $table "[get_full_name [$pin instance]]\t$phase\t[format %.1f $max]\t[format %.1f $min]"
  }
  close $table

  set results {}
  set worst INF
  foreach phase {0 1 2 3} {
    set next [expr {($phase + 1) % 4}]
    if {![llength [dict get $late $phase]] || ![llength [dict get $early $next]]} {
      error "shift: no flop on shift_ph$phase or shift_ph$next"
    }
    set separation [expr {$::phase_step + [tcl::mathfunc::min {*}[dict get $early $next]] - [tcl::mathfunc::max {*}[dict get $late $phase]]}]
    lappend results shift_${corner}_separation_ph${phase}_ph${next}_ps [format %.1f $separation]
    set worst [expr {$worst eq "INF" ? $separation : min($worst, $separation)}]
  }
  lappend results shift_${corner}_separation_min_ps [format %.1f $worst]

  # Chain crossings: each lockup on the sending phase against the flop its Q reaches
  set crossings [open [file join $::work crossings_$corner.tsv] w]
  puts $crossings "lockup\tphase\tlate_ps\tflop\tphase\tearly_ps\tseparation_ps"
  set unstitched 0
  set chain_worst INF
  set lockups [get_cells -hierarchical -filter "ref_name =~ DLL*" *]
  foreach lockup $lockups {
    set name [get_full_name $lockup]
    if {![dict exists $phase_of $name]} {
      error "shift: lockup $name has no phase"
    }
    lassign [dict get $phase_of $name] sender late_lockup -
    set reached {}
    foreach pin [get_fanout -from [get_pins $name/Q] -flat -endpoints_only] {
      if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "SI"} {
        lappend reached [get_full_name [$pin instance]]
      }
    }
    if {[llength $reached] != 1} {
      incr unstitched
      continue
    }
    set flop [lindex $reached 0]
    lassign [dict get $phase_of $flop] receiver - early_flop
    if {$receiver != ($sender + 1) % 4} {
      error "shift: lockup $name on shift_ph$sender feeds $flop on shift_ph$receiver"
    }
    set separation [expr {$::phase_step + $early_flop - $late_lockup}]
    puts $crossings [format "%s\t%d\t%.1f\t%s\t%d\t%.1f\t%.1f" $name $sender $late_lockup $flop $receiver $early_flop $separation]
    set chain_worst [expr {$chain_worst eq "INF" ? $separation : min($chain_worst, $separation)}]
  }
  close $crossings

  # A chain still closed on its own flop's QN means the flow has not stitched it yet
  set self_fed 0
  foreach pin [get_pins -hierarchical -quiet */SI] {
    set inst [$pin instance]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [$driver instance] eq $inst} {
      incr self_fed
    }
  }
  lappend results shift_${corner}_lockups [llength $lockups] shift_${corner}_lockups_unstitched $unstitched \
    shift_${corner}_flops_closed_on_own_qn $self_fed shift_${corner}_chain_separation_min_ps \
    [if {$chain_worst eq "INF"} {string cat INF} else {format %.1f $chain_worst}]
  return $results
}

# Slew at every pin of the clock network against the SDC's clock-path limit
proc clock_slew {mode corner limit} {
  set worst 0.0
  set over 0
  set pins 0
  set report [open [file join $::work slew_${mode}_$corner.tsv] w]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
      puts $report "[get_full_name $pin]\t[format %.1f $slew]"
    }
  }
  close $report
  if {!$pins} {
    error "$mode: no clock network pin found"
  }
  list ${mode}_${corner}_clock_pins $pins ${mode}_${corner}_clock_slew_max_ps [format %.1f $worst] \
    ${mode}_${corner}_clock_slew_over $over
}

# Clock-path slew limit of any SDC that the levels read, or none
proc slew_limit {} {
  set limit ""
  set files {}
  foreach level {gme_slice gme_top} {
    dict for {mode list} [own_modes $level] {
      lappend files {*}$list
    }
  }
  if {[own_env OWN_CASE ""] ne ""} {
    lappend files $::env(OWN_CASE)
  }
  foreach file [lsort -unique $files] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {![regexp {^\s*set_max_transition\M.*-clock_path\M} $line]} {
        continue
      }
      if {![regexp {\s([0-9]+(\.[0-9]*)?)(\s|$)} $line -> value]} {
        error "$file: no limit in $line"
      }
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  return $limit
}

proc clock_session {corner mode stage databases} {
  set slices [lmap slice [own_link_flat $corner $databases] {get_full_name $slice}]
  set ::clock_tree_built 1
  own_read_mode [dict get [own_modes gme_top] $mode]
  if {[own_env OWN_CASE ""] ne ""} {
    uplevel #0 [list source $::env(OWN_CASE)]
  }
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    set results [shift_phases $corner $slices]
  } else {
    set results [core_clock $mode $corner $slices]
  }
  lappend results {*}[port_registers $mode $corner]
  if {$stage eq "routed"} {
    lassign [own_unannotated [file join $::work annotation_${mode}_$corner.rpt]] missing partial boundary
    lappend results ${mode}_${corner}_unannotated_drivers $missing ${mode}_${corner}_partially_annotated_drivers $partial \
      ${mode}_${corner}_slice_pin_nets_one_level $boundary
  }
  set limit [slew_limit]
  if {$limit ne ""} {
    lappend results {*}[clock_slew $mode $corner $limit]
  }
  return $results
}

if {[info exists ::env(CLOCK_PREPARE)]} {
  own_session {
    own_prepare {*}$::env(CLOCK_PREPARE)
  }
}
if {[info exists ::env(CLOCK_SESSION)]} {
  own_session {
    clock_session {*}$::env(CLOCK_SESSION) $::env(CLOCK_DATABASES)
  }
}

proc check {name value limit text {below 0}} {
  if {$value eq "INF"} {
    miss "$name: nothing measured"
  } elseif {$below ? $value < $limit : $value > $limit} {
    miss "$name $value ps, $text $limit ps"
  }
}

own_main clock_report {
  own_require_tools {openroad sta timeout}

  # Every figure here needs a built tree at both levels
  set databases {}
  set stages {}
  foreach level {gme_slice gme_top} {
    lassign [own_copy $level $work] stage odb
    dict set databases $level $odb
    lappend stages $stage
  }
  set stage [own_common_stage $stages]
  if {$stage eq "placed"} {
    error "no clock tree yet at both levels, so insertion, skew and phases cannot be measured"
  }
  puts "note: every figure below is [own_label $stage]"
  dict for {level odb} $databases {
    own_child openroad $script [file join $work prepare_$level.log] [list CLOCK_PREPARE [list $level [lindex $stages [lsearch {gme_slice gme_top} $level]] $odb]]
  }

  set limit [slew_limit]
  if {$limit eq ""} {
    puts "note: no SDC sets set_max_transition -clock_path, so clock-path slew is not judged"
  }
  set modes [own_selected OWN_MODES [dict keys [own_modes gme_top]]]
  foreach corner [own_selected OWN_CORNERS {slow fast}] {
    foreach mode $modes {
      set log [file join $work ${mode}_$corner.log]
      set results [own_child sta $script $log [list CLOCK_SESSION [list $corner $mode $stage] CLOCK_DATABASES $databases]]
      if {![dict size $results]} {
        error "[file tail $log] gave no figure"
      }
      dict for {name value} $results {
        figure $name $value
      }
      set prefix ${mode}_$corner
      if {$mode eq "shift"} {
        foreach phase {0 1 2 3} {
          set next [expr {($phase + 1) % 4}]
          set separation [dict get $results shift_${corner}_separation_ph${phase}_ph${next}_ps]
          if {$separation < $separation_limit} {
            miss "shift at $corner: shift_ph$phase to shift_ph$next $separation ps apart, adjacent phases closer than $separation_limit ps"
          }
        }
        check shift_${corner}_chain_separation_min [dict get $results shift_${corner}_chain_separation_min_ps] $separation_limit "a chain crossing closer than" 1
        foreach key {lockups_unstitched flops_closed_on_own_qn} {
          if {[dict get $results shift_${corner}_$key]} {
            miss "shift at $corner: [dict get $results shift_${corner}_$key] $key, so the chains are not all stitched"
          }
        }
      } else {
        check ${prefix}_core_insertion [dict get $results ${prefix}_core_insertion_ps] $insertion_limit "over"
        check ${prefix}_core_skew [dict get $results ${prefix}_core_skew_ps] $skew_limit "over"
        check ${prefix}_trunk_max [dict get $results ${prefix}_trunk_max_ps] $trunk_limit "over"
        check ${prefix}_trunk_spread [dict get $results ${prefix}_trunk_spread_ps] $trunk_match_limit "over"
        check ${prefix}_tree_max [dict get $results ${prefix}_tree_max_ps] $tree_limit "over"
      }
      dict for {name value} $results {
        if {[regexp "^${prefix}_port_skew_(\\w+)_ps\$" $name -> clock] && ![string match limit_* $clock]} {
          set bar [dict get $results ${prefix}_port_skew_limit_${clock}_ps]
          if {$value > $bar} {
            miss "$mode at $corner: a register on a $clock port path is $value ps from the clock's mean, over $bar ps"
          }
        }
        if {[string match *annotated_drivers $name] && $value > 0} {
          miss "$mode at $corner: $value drivers with loads lack parasitics ($name)"
        }
      }
      if {$limit ne "" && [dict get $results ${prefix}_clock_slew_over]} {
        miss "$mode at $corner: [dict get $results ${prefix}_clock_slew_over] clock pins over the $limit ps clock-path slew limit"
      }
    }
  }
  if {$stage ne "routed"} {
    miss "the levels are not both routed, and the clock figures sign off only on extracted parasitics"
  }
}
