# Shared parts of the hand-off scripts: SDC filtering, wrappers and arc measurement in OpenSTA

# Copies an SDC without the commands named in drop. Continued lines are joined first.
proc handoff_filter_sdc {in out drop} {
  set channel [open $in]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set channel [open $out w]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)} $line -> command] && $command in $drop} {
      continue
    }
    puts $channel $line
  }
  close $channel
}

# What the timing model leaves out when it is written, so flat timing is read the same way
set handoff_model_drops {set_input_delay set_output_delay set_load set_driving_cell set_input_transition
  set_timing_derate set_clock_latency}

# Clocks that an SDC creates on ports: {clock port ...}
proc handoff_port_clocks {sdc} {
  set channel [open $sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set clocks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> clock port]} {
      lappend clocks $clock $port
    }
  }
  if {![llength $clocks]} {
    error "$sdc creates no clock on a port"
  }
  return $clocks
}

# Port declarations of a module in a netlist: {direction range name}
proc handoff_module_ports {netlist module} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  if {![regexp -indices "module\\s+\\\\?$module\\s*\\(" $text found]} {
    error "no module $module in $netlist"
  }
  set start [lindex $found 1]
  set body [string range $text $start [string first endmodule $text $start]]
  set ports {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $body] {
    lappend ports [list $direction [string trim $range] $name]
  }
  if {![llength $ports]} {
    error "module $module in $netlist declares no port"
  }
  return $ports
}

# Every port bit of those declarations
proc handoff_port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set index $high} {$index != $low + $step} {incr index $step} {
        lappend bits $direction $name\[$index\]
      }
    } else {
      lappend bits $direction $name
    }
  }
  return $bits
}

# A top module that holds one instance of the model, port for port
proc handoff_write_wrapper {ports module file} {
  set channel [open $file w]
  puts $channel "module ${module}_context ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  set connections [lmap port $ports {set name [lindex $port 2]; string cat . $name ( $name )}]
  puts $channel "  $module u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
}

proc handoff_merge {name key value side} {
  upvar $name found
  if {[dict exists $found $key]} {
    set value [tcl::mathfunc::$side $value [dict get $found $key]]
  }
  dict set found $key $value
}

# Clock to output: the latest and earliest arrival at each output port from each
# clock's edge, in ps, as the model's clock to output arcs hold them
proc handoff_output_arcs {clocks} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach vertex [$pin vertices] {
      foreach side {max min} {
        foreach transition {rise fall} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock mark] || $clock ni $clocks} {
              continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
            handoff_merge found [list clock_to_output $side [get_full_name $port] $clock $edge] $delay $side
          }
          $paths finish
        }
      }
    }
  }
  return $found
}

# Setup and hold at each data input against each clock, in ps, as the model
# computes them: data delay less the capture clock's delay plus the check, or
# the reverse for hold, the worst over every endpoint. Inputs are launched by a
# clock of our own, so that no exception between the design's clocks applies. Its
# long period puts every launch at time 0, whatever the capturing clock's period.
proc handoff_input_arcs {clocks inputs} {
  create_clock -name handoff_launch -period 1e6
  set_input_delay 0 -clock handoff_launch $inputs
  set found {}
  foreach port $inputs {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 4]
    foreach end $ends {
      if {[$end is_unconstrained] || [$end target_clk] eq "NULL" || [$end target_clk_edge] eq "NULL"} {
        continue
      }
      set clock [get_name [$end target_clk]]
      if {$clock ni $clocks} {
        continue
      }
      set data [$end data_arrival_time]
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      if {[$end min_max] eq "max"} {
        set margin [expr {($data - [$end target_clk_delay] + [$end margin]) * 1e12}]
        handoff_merge found [list setup max [get_full_name $port] $clock $edge] $margin max
      } else {
        set margin [expr {([$end target_clk_delay] - $data + [$end margin]) * 1e12}]
        handoff_merge found [list hold max [get_full_name $port] $clock $edge] $margin max
      }
    }
  }
  return $found
}

proc handoff_write_arcs {arcs file} {
  set channel [open $file w]
  dict for {key value} $arcs {
    puts $channel "[join $key \t]\t[format %.3f $value]"
  }
  close $channel
}
