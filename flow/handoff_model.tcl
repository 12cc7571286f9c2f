source [file join [file dirname [info script]] common.tcl]

# one corner a session, because with both loaded the fast model takes the slow clock-to-output
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set library $::env(HANDOFF_LIBRARY)
set reports $handoff/logs/${mode}_$corner
file mkdir $reports

read_stage 18_finish $corner
read_spef $handoff/tulcan_slc_$corner.spef
set ::env(FLOW_SDC) $handoff/tulcan_slc_$mode.sdc
read_constraints
write_timing_model -library_name $library -cell_name tulcan_slc $handoff/$library.lib
