source [file join [file dirname [info script]] read_registers.tcl]
