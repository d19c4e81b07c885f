source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] regions.tcl]
