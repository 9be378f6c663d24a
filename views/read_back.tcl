# Read-back of one revision's views in a fresh session, as the chip will read them

set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)
set mode $::env(VIEWS_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_lef $out/$name.lef

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $out/${name}_${mode}_$corner.lib
}

read_verilog $out/$name.v
link_design $::env(DESIGN_NAME)
read_sdc $out/${name}_$mode.sdc

# ports of the netlist, pins of the abstract and of each model
proc sorted_names {objects} {
    lsort [lmap object $objects { get_name $object }]
}
set ports [sorted_names [get_ports *]]
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
set abstract_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
}]]
if {$abstract_pins ne $ports} {
    error "views: the abstract's pins differ from the netlist's ports"
}
foreach corner {slow fast} {
    set cell [get_lib_cells ${name}_${mode}_$corner/$::env(DESIGN_NAME)]
    set model_pins [sorted_names [get_lib_pins -of_objects $cell]]
    if {$model_pins ne $ports} {
        error "views: the $corner model's pins differ from the netlist's ports"
    }
}

puts "views: $name $mode read back with [llength $ports] ports,\
    [llength [get_cells *]] cells and [llength [all_clocks]] clocks"
