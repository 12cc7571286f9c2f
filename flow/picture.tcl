read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(KIT_DIR)/sky130_sram_*.lef] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid and taps
set view {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
    lappend view -display_option [list $control false]
}
# a routed layout shows its signal wires over the cells
if {[info exists ::env(PICTURE_ROUTED)]} {
    save_image -width $::env(PICTURE_WIDTH) {*}$view $::env(PICTURE)
    exit
}

# a small picture shows the cells only through the density map
if {[info exists ::env(PICTURE_WIDTH)]} {
    save_image -width $::env(PICTURE_WIDTH) {*}$view -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE)
    exit
}
save_image -width 1600 {*}$view $::env(PICTURE)
save_image -width 1600 {*}$view -display_option {{Heat Maps/Placement Density} true} \
    [file rootname $::env(PICTURE)]_density.png
