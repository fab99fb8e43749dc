# functional mode, scan and test off
set core_period 900.9
set ring_period 4000
set test_value 0
source [file join [file dirname [info script]] src_top.sdc]
