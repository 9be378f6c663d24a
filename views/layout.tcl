# Abstract, netlists and parasitics of one revision

set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(VIEWS_DEF)

# abstract
# Every layer that the block uses is closed over the whole die. The supply pins
# are checked and the TopMetal1 closure is cut back to them afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/$name.written.lef

# netlists, with every cell and its supplies, and without the physical-only cells
write_verilog -include_pwr_gnd $out/${name}_physical.v
set physical_only [get_lib_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antenna*}]
write_verilog -remove_cells $physical_only $out/$name.v

# parasitics
# Each corner takes the sign-off's extraction of this layout at that corner. The
# session's own extraction is only made when asked for, and then both corners get
# the same file, because the kit's extraction rules hold one model.
if {$::env(VIEWS_EXTRACTION) eq "signoff"} {
    foreach {corner signoff_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        set spef $::env(VIEWS_PARASITICS)/$signoff_corner.spef
        if {![file isfile $spef]} {
            error "views: no sign-off parasitics $spef"
        }
        file copy -force $spef $out/${name}_$corner.spef
        puts "views: $corner parasitics from $spef"
    }
} elseif {$::env(VIEWS_EXTRACTION) eq "own"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {slow fast} {
        write_spef $out/${name}_$corner.spef
    }
    puts "views: parasitics extracted in this session"
} else {
    error "views: VIEWS_EXTRACTION is $::env(VIEWS_EXTRACTION), not signoff or own"
}
