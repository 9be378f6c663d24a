# Routed design in OpenROAD at one corner and mode: OWN_DEF, OWN_SPEF, OWN_SDC (a list)
# and OWN_CORNER (slow, typ or fast).
foreach name {OWN_DEF OWN_SPEF OWN_SDC OWN_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $::env(OWN_CORNER)]} { error "no corner $::env(OWN_CORNER)" }
lassign [dict get $corner_libraries $::env(OWN_CORNER)] cell_library memory_corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# kit memories: the released set unless OWN_MACROS names the level's own
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
            RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
if {[info exists ::env(OWN_MACROS)] && [llength $::env(OWN_MACROS)]} { set macros $::env(OWN_MACROS) }
set inputs [list $::env(OWN_DEF) $::env(OWN_SPEF) $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                $platform/lib/$cell_library.lib {*}$::env(OWN_SDC)]
foreach macro $macros {
    lappend inputs $memories/lef/$macro.lef $memories/lib/${macro}_$memory_corner.lib
}
foreach file $inputs {
    if {![file readable $file]} { error "missing $file" }
}

# views and layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/$cell_library.lib
foreach macro $macros {
    read_lef $memories/lef/$macro.lef
    read_liberty $memories/lib/${macro}_$memory_corner.lib
}
read_def $::env(OWN_DEF)

# Extracted parasitics. A driver left without parasitics is allowed only where its
# net has no load (unread ports and unused SRAM outputs).
read_spef $::env(OWN_SPEF)
set block [ord::get_db_block]
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    if {[regexp {^(.+)/([^/]+)$} $driver -> instance pin]} {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} { error "can't find $driver of the parasitics report" }
        set net [[$inst findITerm $pin] getNet]
    } else {
        set bterm [$block findBTerm $driver]
        if {$bterm eq "NULL"} { error "can't find $driver of the parasitics report" }
        set net [$bterm getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unannotated
        puts "load: no parasitics on the loaded net of $driver"
    }
}
if {![regexp {Found (\d+) unannotated drivers} $report]} { error "can't read the parasitics annotation report" }
if {$unannotated} { error "$unannotated loaded nets without parasitics" }

# constraints of the mode, with the tree built
set ::clock_tree_built 1
foreach sdc $::env(OWN_SDC) { read_sdc $sdc }
