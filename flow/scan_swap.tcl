source [file join [file dirname [info script]] common.tcl]

read_stage 2_floorplan
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# registers that a clock port reaches through buffers and inverters alone stay plain: the clock mux synchronizers
proc port_registers {port} {
    set registers {}
    set nets [list [[ord::get_db_block] findNet $port]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[string match sky130_fd_sc_hd__df* [$master getName]]} {
                lappend registers [$inst getName]
            }
        }
    }
    return $registers
}
set unscanned {}
foreach port {clk_e1 clk_t1} {
    set registers [port_registers $port]
    if {![llength $registers]} { error "scan swap: no register on $port's clock net" }
    lappend unscanned {*}$registers
}
puts "scan swap: unscanned [join $unscanned {, }]"

# each flip-flop takes its scan twin under its own name, with scan enable on the port
# and scan data on its own output until the chains are stitched
proc swap_instance {inst twin} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    return $scan
}
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> flop]} continue
    if {[$inst getName] in $unscanned} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $name ([$inst getName])"
    }
    set scan [swap_instance $inst $twin]
    [$scan findITerm SCE] connect $scan_enable
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} { set output [$scan findITerm Q_N] }
    [$scan findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan swap: $swapped flip-flops take their scan twins"
global_connect

check_stage scan_swap
save_stage 3_scan_swap
