# After the first global placement: spare islands, then the scan chains, which
# take in the spare flops
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
