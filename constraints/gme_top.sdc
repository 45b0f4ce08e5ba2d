# gme_top for the flow: every clock at once, with test_mode and scan_en left free

# Synthesis takes its delay target from the first period option in this file,
# so core_clk is named here: -period 1000 ps

# The flow reads a copy of this file from its results folder, so the parts
# are found beside the original.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/common.sdc] && [info exists ::env(SDC_FILE)]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints/common.sdc
source $constraints/gme_top/clocks.sdc

# Capture pulses get clocks of their own at the gates, so that the flow does
# not mix the gated and the direct core_clk paths into one clock's latency.
foreach root {core fab slice_0 slice_1 slice_2 slice_3} {
  create_generated_clock -name capture_$root -source [get_ports core_clk] -divide_by 1 \
    [rtl_pins u_clock_reset/u_capture_gate_$root/u_cell/GCLK]
}
set_clock_uncertainty -setup 25 [get_clocks capture_*]
set_clock_uncertainty -hold 8 [get_clocks capture_*]

# With test_mode free, each root passes its functional clock and both test
# clocks at once. Only one of them ever runs, since the root mux is selected
# by the static test_mode and the controller stops the phases before any
# capture pulse.
set_clock_groups -logically_exclusive -group {core_clk fab_clk} -group [get_clocks capture_*] \
  -group {shift_ph0 shift_ph1 shift_ph2 shift_ph3}

# The scan enable rises five test_clk cycles before the first ph0 edge, and
# falls three cycles after the last ph3 edge and four before a capture
# request. Its tree may take those 5 ns less the shift uncertainty, and it has
# no hold check because it is never within two cycles of a rising clock edge.
set scan_enable_root [get_pins -of_objects [get_nets scan_en_int] -filter "direction == output"]
set_max_delay 4880 -ignore_clock_latency -through $scan_enable_root
set_false_path -hold -through $scan_enable_root

# scan_en goes only to its synchronizer on test_clk, so one period bounds it.
# test_mode is static and set before any clock starts. It joins the scan enable
# at the controller's AND and reaches every SE pin from there, so it takes the
# scan enable's 4.88 ns bound. The input delays only give the paths a launching
# clock, without which the timer leaves their endpoints unconstrained.
set_input_delay -clock test_clk 0 [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports test_mode]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_max_delay 4880 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Forwarded ph0
create_generated_clock -name shift_ph0_out -source [rtl_pins u_clock_reset/u_phase_buf_0/u_cell/Y] \
  -master_clock shift_ph0 -divide_by 1 [get_ports scan_ph0_out]
set_clock_uncertainty -setup 120 [get_clocks shift_ph0_out]
set_clock_uncertainty -hold 8 [get_clocks shift_ph0_out]

# Ports
set scan_shifting 1
set core_port_clock core_clk
set fabric_port_clock fab_clk
source $constraints/gme_top/crossings.sdc
source $constraints/gme_top/streams.sdc
source $constraints/gme_top/registers.sdc
source $constraints/gme_top/scan.sdc
source $constraints/gme_top/phases.sdc
