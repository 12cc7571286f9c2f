# the slow corner's wires of a routed stage, extracted from its DEF in OpenROAD with the kit's rules
# and via resistances, as the sign-off command extracts the final layout
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules/rules.openrcx.sky130A.max.calibre
write_spef $::env(EXTRACT_SPEF)
