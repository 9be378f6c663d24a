# Layout constraints of the derivative: the production revision's functional ones,
# with scan_en and test_mode left open as in the released layout constraints
set ::scan_free 1
source [file join [file dirname [file normalize [info script]]] .. .. constraints regen_sync_eco_func.sdc]
