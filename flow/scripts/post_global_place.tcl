# After global placement

source [file join [file dirname [info script]] keepout_clear.tcl]
source [file join [file dirname [info script]] input_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Clear the keep-out again
# A scan enable buffer sits at the middle of its run of flops, and a run that passes round the
# keep-out corner put one inside it.
source [file join [file dirname [info script]] keepout_clear.tcl]
