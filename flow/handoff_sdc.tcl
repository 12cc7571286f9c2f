source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set reports $handoff/logs/$mode
file mkdir $reports

# port budgets follow the routed trees at both corners, as in the repair rounds
read_stage 18_finish {slow fast}
foreach corner {slow fast} { read_spef -corner $corner $handoff/tulcan_slc_$corner.spef }
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(HANDOFF_CONSTRAINTS)/$mode.sdc
read_constraints
write_sdc -digits 4 $reports/written.sdc

# the clock ports' driving cell would count into every arc of the timing models, and the top drives
# them from its own tree, so their lines go. The other driving cells lose the slow library's name,
# so that a session of either corner finds the cell
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set kept {}
set dropped 0
foreach line [split [string trimright [read_file $reports/written.sdc] \n] \n] {
    if {[string match "set_driving_cell *" $line]} {
        if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
            error "constraints: cannot read the port of: $line"
        }
        if {$port in $clock_ports} {
            incr dropped
            continue
        }
        regsub { -library \S+} $line {} line
    }
    lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
    error "constraints: $dropped driving cells dropped on [llength $clock_ports] clock ports"
}
set channel [open $handoff/tulcan_slc_$mode.sdc w]
puts $channel [join $kept \n]
close $channel
