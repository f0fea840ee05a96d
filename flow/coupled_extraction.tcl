# Extraction of a routed DEF as sign-off extracts it, coupling capacitances kept

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances from the kit's RC settings, which give them in kohm
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
