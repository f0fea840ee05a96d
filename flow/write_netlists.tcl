# Netlists of a stitched database, for both levels (netlist_stem, scan_out_port)

set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} { lappend taps [$master getName] }
    }
}
write_verilog -remove_cells $taps $netlist_stem.v

# Equivalence copy
# The RTL ties the scan outputs low, so the copy that is proved against it
# lacks them. The ports are removed in memory only, after the database and the
# full netlist are written.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "${scan_out_port}\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $taps ${netlist_stem}_equiv.v
