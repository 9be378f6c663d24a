# ECO netlist for the equivalence check: no scan outputs, no physical-only cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The RTL ties the scan outputs low, so they are left out as in the base's export.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical_only [get_lib_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antenna*}]
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/6_final.functional.v
