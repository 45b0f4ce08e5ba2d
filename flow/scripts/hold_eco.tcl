# Hold ECO on the routed database in every sign-off mode, before fill

# Each mode repairs on the extracted layout in a session of its own, legalizes the new cells
# among locked ones and routes the touched nets globally. The detailed router, started on the
# routed top, assigns tracks to every net again and lays them over the old wires (510,774
# violations at 30% of its first pass), so the ECO clears every signal wire and hands the
# guides back to ORFS's own detailed route, as a new global route database.
set ::mode_procs_only 1
source [file dirname [info script]]/mode_repair.tcl
unset ::mode_procs_only

proc clear_wires {} {
  source $::env(SCRIPTS_DIR)/util.tcl
  read_db $::env(MODE_DATABASE)
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Hold ECO: wires of $cleared nets cleared for the detailed route"
  write_db $::env(ECO_OUTPUT)
}

if {[info exists ::env(MODE_TASK)]} {
  clear_wires
} else {
  set database $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
  set ::env(MODE_STEP) eco
  set ::env(MODE_PARASITICS) extracted

  # The ECO times the extracted layout as sign-off does, so it needs little hold margin
  if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
  }

  repair_every_mode $database
  mode_session clear all $::env(CORNERS) $database hold_eco.tcl
}
