# Clock tree preparation

# The platform's clock wire is 51 ohm/um, a mix of low layers. The tree is
# routed mostly on M5 (19 ohm/um), so the builder sizes it on M5, unless the
# level gives its own figures measured on its routed clock wires.
if {[info exists ::env(CLOCK_WIRE_RC)]} {
  lassign $::env(CLOCK_WIRE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
} else {
  set_wire_rc -clock -layer M5
}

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

# At the top the tree is built for the functional clock paths alone. With test_mode free,
# the builder balances each root against the capture path through the controller's gate,
# OR and mux, and delays every functional branch to match it.
if {[info exists ::env(CTS_CASE_ANALYSIS)]} {
  foreach {port value} $::env(CTS_CASE_ANALYSIS) {
    set_case_analysis $value [get_ports $port]
  }
}

# Regional taps at the top
if {[info exists ::env(CLOCK_TAPS_TCL)]} {
  source $::env(CLOCK_TAPS_TCL)
}
