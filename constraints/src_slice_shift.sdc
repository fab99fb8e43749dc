# scan shift, both clocks at 100 MHz from the tester
set core_period 10000
set ring_period 10000
set test_value 1
source [file join [file dirname [info script]] src_slice.sdc]
