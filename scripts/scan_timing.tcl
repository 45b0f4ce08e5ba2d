# Scan port timing of the routed top against test_clk at one corner, for the tester

source [file join [file dirname [info script]] own_lib.tcl]
source [file join [file dirname [info script]] handoff_lib.tcl]

set corner $::env(SCAN_CORNER)
suppress_msg 1212
own_read_libraries $corner
read_liberty $::env(SCAN_SLICE_LIB)
read_verilog $::env(SCAN_NETLIST)
link_design gme_top
read_spef $::env(SCAN_SPEF)

# The shift mode as sign-off read it, with scan_en free and without the port
# budgets, since the figures below are what the tester must meet. Drivers,
# loads and derates stay.
set sdc $::env(SCAN_WORK)/shift_$corner.sdc
handoff_filter_sdc $::env(SCAN_SDC) $sdc.full {set_input_delay set_output_delay}
set in [open $sdc.full]
set out [open $sdc w]
while {[gets $in line] >= 0} {
  if {![regexp {^set_case_analysis \S+ \[get_ports \{scan_en\}\]} $line]} {
    puts $out $line
  }
}
close $in
close $out
set_cmd_units -time ns -capacitance fF
read_sdc $sdc
set_cmd_units -time ps -capacitance fF

set clocks {test_clk shift_ph0 shift_ph1 shift_ph2 shift_ph3 shift_ph0_out}
set outputs [handoff_output_arcs $clocks]
set inputs [handoff_input_arcs $clocks [get_ports {scan_en scan_in*}]]

# Both corners go into one table, the first with its heading
set heading [expr {![file exists $::env(SCAN_OUT)]}]
set channel [open $::env(SCAN_OUT) a]
if {$heading} {
  puts $channel "# Scan ports of gme_top, timed on the routed top with extracted parasitics, OCV derates,"
  puts $channel "# the SDC's drivers and loads, and scan_en free. Each figure counts in ps from the rising"
  puts $channel "# edge of test_clk at its port on which the named clock's edge falls. shift_ph k rises k"
  puts $channel "# test_clk cycles after shift_ph0, and shift_ph0_out is shift_ph0 at scan_ph0_out. A setup"
  puts $channel "# figure is how long before that edge the port must be stable, and a hold figure how long"
  puts $channel "# after it. A change figure is when the output changes after that edge. Chain i runs from"
  puts $channel "# scan_in\[i\] to scan_out\[i\], and test_mode is static."
  puts $channel "port\tcorner\tquantity\tclock\tedge\tps"
}
dict for {key value} [dict merge $outputs $inputs] {
  lassign $key quantity side port clock edge
  if {$quantity eq "clock_to_output"} {
    set quantity [expr {$side eq "max" ? "latest_change" : "earliest_change"}]
  }
  if {![string match scan* $port]} {
    continue
  }
  puts $channel "$port\t$corner\t$quantity\t$clock\t$edge\t[format %.1f $value]"
}
close $channel
