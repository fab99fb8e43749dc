read_db $::env(ECO_BASE)
source [file join [file dirname [info script]] route.tcl]
write_db $::env(ECO_OUT)
