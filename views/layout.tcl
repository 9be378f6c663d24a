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
# The sign-off's own extraction is taken where it was made from this layout.
# The kit's extraction rules hold one model, so both corners get the same file.
if {$::env(VIEWS_PARASITICS) ne ""} {
    foreach corner {slow fast} {
        set spef [glob $::env(VIEWS_PARASITICS)/${corner}_*.spef]
        file copy -force $spef $out/${name}_$corner.spef
        puts "views: $corner parasitics from $spef"
    }
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {slow fast} {
        write_spef $out/${name}_$corner.spef
    }
    puts "views: parasitics extracted in this session"
}
