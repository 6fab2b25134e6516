source [file join [file dirname [info script]] place_util.tcl]
stitch_chains
