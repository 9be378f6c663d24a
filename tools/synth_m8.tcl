# regen_sync_m8 synthesis: the released script, with the 1024x32 macro's views read
# just ahead of the RTL, after every library that the released script reads
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
rename read_rtl read_rtl_released
proc read_rtl {args} {
    global memories
    read_liberty $memories/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
    read_lef -library $memories/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
    read_rtl_released {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
