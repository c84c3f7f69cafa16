# The class margins served the repair only
source [file join [file dirname [info script]] hold_margins.tcl]
hold_margins_remove
