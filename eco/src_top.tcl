# drop bit in STATUS bit 6 and metal revision 0x01 in ID bits 15:8, on release 1.3's routed top
source [file join [file dirname [info script]] edit.tcl]

# nets of the base
set not_cleared [eco_net_at _18103_ Y INV*]
eco_net_at _18102_ Y AO21*
if {[eco_source [eco_net_at _18102_ A2]] ne [eco_net_at _18101_ Y INV*] ||
    [eco_source [eco_net_at _18101_ A]] ne [eco_net_at {u_ring_stop.data[2]$_DFFE_PP_} QN]} {
  error "eco: _18102_ does not take CONTROL bit 2"
}
if {[eco_source [eco_net_at _18103_ A]] ne [eco_net_at _18102_ Y]} {
  error "eco: _18103_ does not invert the counters' clear"
}
set events_dropped {u_registers.events_dropped[0]$_SDFF_PP0_}
set packets_dropped {u_registers.packets_dropped[0]$_SDFF_PP0_}
set events_next [eco_net_at $events_dropped D]
set events_bit_n [eco_net_at $events_dropped QN SDFH*]
set packets_next [eco_net_at $packets_dropped D]
set packets_bit_n [eco_net_at $packets_dropped QN SDFH*]
set address_high_zero [eco_net_at _16548_ Y AND3*]
set address_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend address_n [eco_net_at "u_ring_stop.address\[$bit\]\$_DFFE_PP_" QN SDFH*]
}
set flow_waiting_n [eco_net_at {u_registers.flow_waiting$_SDFFE_PP0P_} QN SDFH*]
set status_bit {u_registers.reg_read_data[6]$_DFF_P_}
set id_bit {u_registers.reg_read_data[8]$_DFF_P_}

# the sticky bit: a drop counter counts where bit 0 of its next value differs from bit 0 now, and the counters'
# own clear term holds it at 0
set near [eco_centre [eco_inst $status_bit]]
set flop [eco_spare flop $near]
set drop_n [[$flop findITerm QN] getNet]
set no_event_drop [eco_gate xor $near no_event_drop [list $events_next $events_bit_n]]
set no_packet_drop [eco_gate xor $near no_packet_drop [list $packets_next $packets_bit_n]]
set held_or_set [eco_gate nand3 $near drop_held_or_set [list $drop_n $no_event_drop $no_packet_drop]]
set drop_next [eco_gate and2 $near drop_next [list $held_or_set $not_cleared]]
eco_connect $flop D $drop_next
puts "eco: drop bit on [$flop getName]"

# read terms at address 0x0000 and 0x0002 while no flow-table read is waiting
set low_read [eco_gate and4 $near low_read [list $address_high_zero [lindex $address_n 3] [lindex $address_n 2] \
  [lindex $address_n 0]]]
set id_read [eco_gate and3 $near id_read [list $low_read [lindex $address_n 1] $flow_waiting_n]]
set address_1 [eco_gate inv $near address_1 [list [lindex $address_n 1]]]
set drop [eco_gate inv $near drop [list $drop_n]]
set status_read [eco_gate and4 $near status_read [list $low_read $address_1 $flow_waiting_n $drop]]

# each term joins the register's next value
foreach {bit term} [list $id_bit $id_read $status_bit $status_read] {
  set old [eco_net_at $bit D]
  set joined [eco_gate or2 $near "[lindex [split $bit {[]}] 1]_read" [list $old $term]]
  eco_move_load $bit D $joined
}
