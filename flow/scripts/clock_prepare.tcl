# Clock tree preparation

# The platform's clock wire is 51 ohm/um, a mix of low layers. A level gives its own
# figures, measured on its routed clock wires, in CLOCK_WIRE_RC for the builder's nets and
# in CLOCK_OWN_WIRE_RC for the nets that the hooks draw (clock_balance.tcl); without them
# the builder sizes the tree on M5 (19 ohm/um).
source [file dirname [info script]]/clock_balance.tcl
set_clock_wire_rc

# RAM clock pins come off the tree here, because the builder would give the
# macros a tree of their own that lands well before the flops. The repair hook
# hangs each RAM on the leaf net nearest to its clock pins.
set ::hung_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::env(CTS_HANG_MASTERS) [[$inst getMaster] getName]] < 0} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} { continue }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::hung_clock_pins [list $inst $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "Took [llength $::hung_clock_pins] RAM clock pins off the clock tree."

# Hardened blocks' clock pins come off as well, because the top builds their
# trunks by hand once the register trees stand.
set ::trunk_clock_pins {}
if {[info exists ::env(CTS_TRUNK_MASTERS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(CTS_TRUNK_MASTERS) [[$inst getMaster] getName]] < 0} { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} { continue }
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend ::trunk_clock_pins [list $inst $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 953 "Took [llength $::trunk_clock_pins] block clock pins off the clock tree."
}

# Lockup latches between hardened blocks take the sending block's clock at its clock pin,
# at the end of its trunk, rather than a tap of the top's: a latch clocked at the top's
# taps closes with the block's flops, and its hold then rests on clock-to-output less the
# derate of two clock paths that part at the root (-73 ps at FF in run 38). At the trunk's
# end it closes a block tree's depth before the block's flops launch, and it opens half a
# period later for the next block.
set ::lockup_clock_pins {}
if {[info exists ::env(CTS_LOCKUP_MASTERS)] && [info exists ::env(CTS_TRUNK_MASTERS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set lockup 0
    foreach pattern $::env(CTS_LOCKUP_MASTERS) {
      if {[string match $pattern [[$inst getMaster] getName]]} { set lockup 1 }
    }
    if {!$lockup} { continue }
    set sender ""
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      } elseif {[$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other isOutputSignal] && \
              [lsearch -exact $::env(CTS_TRUNK_MASTERS) [[$driver getMaster] getName]] >= 0} {
            set sender [$driver getName]
          }
        }
      }
    }
    if {$sender eq "" || $clock_pin eq ""} { continue }
    lappend ::lockup_clock_pins [list $sender $clock_pin]
    $clock_pin disconnect
  }
  utl::info FLW 954 "Took [llength $::lockup_clock_pins] lockup clock pins off the clock tree for the block trunks."
}

# At the top the tree is built for the functional clock paths alone. With test_mode free,
# the builder balances each root against the shift phase's path from the divider through
# the root cell, and delays every functional branch to match it.
if {[info exists ::env(CTS_CASE_ANALYSIS)]} {
  foreach {port value} $::env(CTS_CASE_ANALYSIS) {
    set_case_analysis $value [get_ports $port]
  }
}

# Regional taps at the top
if {[info exists ::env(CLOCK_TAPS_TCL)]} {
  source $::env(CLOCK_TAPS_TCL)
}
