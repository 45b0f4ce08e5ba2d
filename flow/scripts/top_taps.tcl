# Regional clock taps of the top's own roots, fed by chains of our own from the southwest corner

source [file dirname [info script]]/clock_balance.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set region_width [expr {round($::env(CLOCK_REGION_UM) * $dbu)}]
set region_rows [lmap y $::env(CLOCK_REGION_ROWS) {expr {round($y * $dbu)}}]
set chain_master [$db findMaster $::env(TRUNK_BUFFER)]
# The buffer at a spine node that starts each tap's chain. As a BUFx12f (2.26 fF) it gave each
# spine node 9 to 20 fF of pins (run 121).
set node_master [$db findMaster [expr {[info exists ::env(CLOCK_CHAIN_NODE_BUFFER)] ? \
  $::env(CLOCK_CHAIN_NODE_BUFFER) : $::env(TRUNK_BUFFER)}]]
set tap_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]
set step [expr {round($::env(TRUNK_STEP_UM) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Macro boxes with their halos, where no clock buffer may stand
set ::tap_blocked [macro_boxes $halo]

proc free_point {x y} {
  foreach box $::tap_blocked {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { continue }
    set best {}
    foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                            [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
      lassign $candidate cx cy
      lassign $::tap_core cx0 cy0 cx1 cy1
      if {$cx < $cx0 || $cx > $cx1 || $cy < $cy0 || $cy > $cy1} { continue }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    return [free_point [lindex $best 1] [lindex $best 2]]
  }
  return [list $x $y]
}
set ::tap_core $core_box

proc region_of {x y} {
  lassign $::tap_core x0 y0
  set column [expr {($x - $x0) / $::tap_region_width}]
  set row 0
  foreach cut $::tap_region_rows {
    if {$y >= $cut + $y0} { incr row }
  }
  return "${column}_$row"
}
set ::tap_region_width $region_width
set ::tap_region_rows $region_rows

# A spine or chain buffer's net runs on the trunks' rule and takes their wire figure, since
# these are long two- or few-pin wires too: on minimum width the south spine and the chains
# off its east end read 21 to 41 ps earlier once routed than at the tree step's own-net
# figure (run 113), which left the lone flops at the east end 50 to 100 ps ahead of their group.
proc place_buffer {master name input x y {trunk 0}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [own_clock_net [odb::dbNet_create $block ${name}_net]]
  if {$trunk} {
    trunk_clock_net $output
    $output setNonDefaultRule [trunk_rule]
  }
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  lassign [free_point $x $y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc is_gate {inst} {
  foreach pattern $::env(CLOCK_GATE_MASTERS) {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

proc split_gate {inst} {
  if {![info exists ::env(CLOCK_GATE_SPLIT)]} { return 0 }
  foreach pattern $::env(CLOCK_GATE_SPLIT) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

proc gate_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# Port buffers. The clock ports drive the controller's gates and a few of its flops, and the
# placement repair leaves clock ports alone, so each gets one buffer at its pin.
foreach port $::env(CLOCK_PORT_BUFFERS) {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  lassign [driver_place $net] x y
  lassign $core_box x0 y0 x1 y1
  lassign [free_point [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]] x y
  insert_clock_buffer $tap_master ${port}_port $net $loads $x $y
  utl::info FLW 973 "$port: port buffer drives [llength $loads] loads."
}

set ::clock_taps {}
set ::clock_tree_nets {}
set tap_roots {}
foreach {pattern clock} $::env(CLOCK_TAP_ROOTS) {
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]]} { lappend tap_roots $net $clock }
  }
}
foreach {root clock} $tap_roots {
  set root_name [$root getName]
  set root_label [string map {\\ "" \[ _ \] _ / _} $root_name]

  # Gates whose flops spread over several regions get a clone in each, with the same enables
  set clones 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set gate [$iterm getInst]
    if {![is_gate $gate]} { continue }
    set gated [[gate_output_of $gate] getNet]
    set groups [dict create]
    foreach sink [$gated getITerms] {
      if {![$sink isInputSignal]} { continue }
      lassign [centre_of $sink] x y
      dict lappend groups [region_of $x $y] $sink
    }

    # Gates whose enable arrives late (CLOCK_GATE_SPLIT) get a clone for every few flops of a
    # region, so that each clone drives its flops directly and its clock, which the enable
    # must meet, comes close to its flops' own. The flops are taken in order along
    # the region's longer side.
    if {[split_gate $gate]} {
      set split [dict create]
      dict for {region sinks} $groups {
        set keyed [lmap sink $sinks {concat [centre_of $sink] [list $sink]}]
        set xs [lmap entry $keyed {lindex $entry 0}]
        set ys [lmap entry $keyed {lindex $entry 1}]
        set along [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > \
          ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) ? 1 : 0}]
        set ordered [lmap entry [lsort -integer -index $along $keyed] {lindex $entry 2}]
        set parts [expr {int(ceil(double([llength $ordered]) / $::env(CLOCK_GATE_SPLIT_SINKS)))}]
        set size [expr {int(ceil(double([llength $ordered]) / $parts))}]
        for {set part 0} {$part < $parts} {incr part} {
          set key [expr {$part ? "${region}_$part" : $region}]
          dict set split $key [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        }
      }
      set groups $split
    }
    set largest ""
    dict for {region sinks} $groups {
      if {$largest eq "" || [llength $sinks] > [llength [dict get $groups $largest]]} { set largest $region }
    }
    dict for {region sinks} $groups {
      if {$region eq $largest} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_r$region"]
        set output [odb::dbNet_create $block "[$gate getName]_r${region}_net"]
        $output setSigType CLOCK
        foreach pin [$gate getITerms] {
          set twin [$target findITerm [[$pin getMTerm] getName]]
          if {[$pin isOutputSignal]} {
            $twin connect $output
          } elseif {[$pin getNet] ne "NULL"} {
            $twin connect [$pin getNet]
          }
        }
        foreach sink $sinks {
          $sink disconnect
          $sink connect $output
        }
        incr clones
      }
      set xs [lmap sink $sinks {lindex [centre_of $sink] 0}]
      set ys [lmap sink $sinks {lindex [centre_of $sink] 1}]
      lassign [free_point [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]] x y
      $target setLocation $x $y
      $target setPlacementStatus PLACED
      # A split gate's part drives its few flops itself, at a stronger drive, with no tree of
      # the builder's below it: in run 46 the builder's two levels under each 24-flop clone
      # took about 165 ps, by which the clone's clock, and so its enable's deadline, came
      # ahead of its flops' (drain_tready missed a clone's ENA by 34.7 ps). The tap balancing
      # then delays the gate's clock instead, which moves the deadline later.
      if {[split_gate $gate] && [info exists ::env(CLOCK_GATE_SPLIT_MASTER)]} {
        $target swapMaster [$db findMaster $::env(CLOCK_GATE_SPLIT_MASTER)]
      } else {
        lappend ::clock_tree_nets [[gate_output_of $target] getNet]
      }
    }
  }
  utl::info FLW 970 "$root_name: $clones clock gate clones."

  # Loads by region, plain flops apart from gates, since a gated branch lands later
  set groups [dict create]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set kind [expr {[is_gate $inst] ? "gates" : "flops"}]
    lassign [centre_of $iterm] x y
    dict lappend groups "[region_of $x $y]_$kind" $iterm
  }

  # The root cell and the gates that feed it take their low-threshold twins (CLOCK_ROOT_TWIN),
  # since each functional and capture edge passes them (about 14.5 ps at SS over the pair)
  if {[info exists ::env(CLOCK_ROOT_TWIN)]} {
    lassign $::env(CLOCK_ROOT_TWIN) from to
    set cells {}
    foreach iterm [$root getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set cell [$iterm getInst]
      lappend cells $cell
      foreach pin [$cell getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} { continue }
        foreach other [[$pin getNet] getITerms] {
          if {[$other isOutputSignal] && [is_gate [$other getInst]]} { lappend cells [$other getInst] }
        }
      }
    }
    foreach cell $cells {
      set name [[$cell getMaster] getName]
      set twin [$db findMaster [string map [list $from $to] $name]]
      if {$twin ne "NULL" && $twin ne "" && [$twin getName] ne $name} {
        $cell swapMaster $twin
        utl::info FLW 977 "$root_name: [$cell getName] from $name to [$twin getName]."
      }
    }
  }

  # Spines from the root: along the south strip, and up the west strip and along the north
  # strip. The root drives only a buffer of its own, since its cell is a small one. The
  # port nets and the controller's own nets stay local to the southwest corner and get no
  # tree, since the builder would then delay the root cells to balance them against the
  # controller's few flops.
  # The slices' roots keep no loads here, since the trunk hook drives their pins
  if {![dict size $groups]} {
    utl::info FLW 975 "$root_name: no loads for taps."
    continue
  }
  lassign [driver_place $root] root_x root_y
  set north_y [expr {round($::env(CLOCK_NORTH_SPINE_UM) * $dbu) + [$core yMin]}]
  set north_cut [expr {[lindex $region_rows end] + [$core yMin]}]
  set plan {}
  dict for {group loads} $groups {
    set xs [lmap load $loads {lindex [centre_of $load] 0}]
    set ys [lmap load $loads {lindex [centre_of $load] 1}]
    set tap_x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set tap_y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    lappend plan [list $group $loads $tap_x $tap_y [expr {$tap_y > $north_cut ? "north" : "south"}]]
  }
  set spine_root [place_buffer $chain_master "${root_label}_spine" $root $root_x $root_y 1]
  set spines [dict create south [list [list $root_x $root_y $spine_root]] north {}]
  set north_taps [llength [lsearch -all -index 4 $plan north]]
  set west_net $spine_root
  set rise [expr {$north_y - $root_y}]
  set west_stages [expr {$north_taps ? max(1, int(round(double($rise) / $step))) : 0}]
  for {set stage 1} {$stage <= $west_stages} {incr stage} {
    set y [expr {$root_y + $rise * $stage / $west_stages}]
    set west_net [place_buffer $chain_master "${root_label}_spine_west_$stage" $west_net $root_x $y 1]
  }
  dict set spines north [list [list $root_x $north_y $west_net]]

  foreach spine {south north} {
    set farthest 0
    foreach entry $plan {
      if {[lindex $entry 4] eq $spine} { set farthest [expr {max($farthest, [lindex $entry 2])}] }
    }
    lassign [lindex [dict get $spines $spine] 0] x y net
    set stage 0
    while {$x + $step <= $farthest} {
      incr x $step
      incr stage
      set net [place_buffer $chain_master "${root_label}_spine_${spine}_$stage" $net $x $y 1]
      if {$spine eq "north"} { north_clock_net $net }
      dict lappend spines $spine [list $x $y $net]
    }
  }

  # Each tap hangs on the last spine node at or before its x, by a short chain of its own
  foreach entry $plan {
    lassign $entry group loads tap_x tap_y spine
    set node [lindex [dict get $spines $spine] 0]
    foreach candidate [dict get $spines $spine] {
      if {[lindex $candidate 0] <= $tap_x} { set node $candidate }
    }
    lassign $node node_x node_y net
    set across [expr {abs($tap_x - $node_x)}]
    set length [expr {$across + abs($tap_y - $node_y)}]
    # The chain starts with a buffer at the spine node, so that the spine carries one input
    # pin a tap and not its wire. With the wires on the spine, each tap's first delay cell,
    # which then took the wire over, sped up the other taps on its node: a tap without cells
    # read 55 ps earlier after the balancing than as built (run 113), and the balancing
    # ended with a tap 36 ps under its target.
    set stages [expr {int($length / $step)}]
    for {set stage 0} {$stage <= $stages} {incr stage} {
      set along [expr {$length * $stage / ($stages + 1)}]
      if {$along <= $across} {
        set x [expr {$node_x + ($tap_x > $node_x ? $along : -$along)}]
        set y $node_y
      } else {
        set x $tap_x
        set y [expr {$node_y + ($tap_y > $node_y ? 1 : -1) * ($along - $across)}]
      }
      set master [expr {$stage ? $chain_master : $node_master}]
      set net [place_buffer $master "${root_label}_chain_${group}_$stage" $net $x $y 1]
      if {$spine eq "north"} { north_clock_net $net }
    }

    # The tap itself, with the region's loads
    set tap_net [place_buffer $tap_master "${root_label}_tap_$group" $net $tap_x $tap_y]
    foreach load $loads {
      $load disconnect
      $load connect $tap_net
    }
    # The builder makes a tree below a tap of flops. A tap of clock gates drives its few gates
    # directly: below it the builder had put two levels of buffers for a handful of gates,
    # about 55 ps that the gated taps in the east, already the latest, could not give back.
    if {![string match *_gates $group]} {
      lappend ::clock_tree_nets $tap_net
    }

    # A tap of flops is delayed as a whole. Behind a tap of gates each gate is delayed on its
    # own, since the trees below the gates differ in depth and one tap's delay left the
    # deepest 80 ps after the rest.
    if {[string match *_gates $group]} {
      foreach load $loads {
        set gate_label [string map {\\ "" / _ \[ _ \] _ . _} [[$load getInst] getName]]
        lappend ::clock_taps [list "${root_label}_tap_${group}_$gate_label" $load $clock]
      }
    } else {
      set tap_input [input_of [$block findInst "${root_label}_tap_$group"]]
      lappend ::clock_taps [list "${root_label}_tap_$group" $tap_input $clock]
    }
    utl::info FLW 971 [format "%s tap %s: %d loads, %s spine node at %.0f um, %d chain buffers over %.0f um." \
      $root_name $group [llength $loads] $spine [expr {double($node_x) / $dbu}] [expr {$stages + 1}] [expr {double($length) / $dbu}]]
  }
}

# The builder makes only the listed nets, so our chains stay as they are and no branch is
# delayed to match another. The trunk hook balances the taps after the tree.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [lmap net $::clock_tree_nets {$net getName}] " "]]
utl::info FLW 972 "[llength $::clock_taps] taps, [llength $::clock_tree_nets] nets for the tree builder."
