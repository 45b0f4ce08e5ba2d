# gme_top shift phases at the slice boundary
# Slices 1 to 3 shift on shift_ph1 to shift_ph3, a quarter period or more after the top's
# shift_ph0. While scan_en is high every flop of both levels takes SI and the slices' RAM
# enables are held low, so nothing a slice's functional inputs or outputs carry is captured.
# Only the chains cross phases, through scan_in, scan_out and the lockup latches, and those
# stay timed. Slice 0 shifts on shift_ph0 with the top and keeps its paths.
set slice_functional_inputs [get_pins -quiet {u_slice1/bcast_* u_slice2/bcast_* u_slice3/bcast_* \
  u_slice1/drain_req_* u_slice2/drain_req_* u_slice3/drain_req_* u_slice1/rst_n u_slice2/rst_n u_slice3/rst_n}]
set slice_functional_outputs [get_pins -quiet {u_slice1/drain_rsp_* u_slice2/drain_rsp_* u_slice3/drain_rsp_*}]
set_false_path -from [get_clocks shift_ph0] -to $slice_functional_inputs
set_false_path -from $slice_functional_outputs -to [get_clocks shift_ph0]
