# After the placement's repair, before detailed placement: input buffers to their
# pins, clock gates to their registers.
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
