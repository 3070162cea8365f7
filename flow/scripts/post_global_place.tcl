# After global placement

source [file join [file dirname [info script]] keepout_clear.tcl]
source [file join [file dirname [info script]] input_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
