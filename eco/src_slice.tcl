# drop bit in STATUS bit 5 and metal revision 0x01 in ID bits 15:8, on release 1.3's routed slice
source [file join [file dirname [info script]] edit.tcl]

# nets of the base
set not_cleared [eco_net_at _110809_ Y AND2*]
set clear_n [eco_net_at {u_registers.clear_counters$_SDFF_PP0_} QN SDFH*]
if {[eco_source [[eco_iterm _110809_ A] getNet]] ne $clear_n} {
  error "eco: _110809_ does not take the clear of the counters"
}
set region_drop_n [eco_net_at {u_ingress.bank_drop$_SDFF_PP0_} QN SDFH*]
set nothing_lost [eco_net_at _079218_ Y AND5*]
set access_idle [eco_net_at _074757_ Y AND3*]
set address_high_zero [eco_net_at _086398_ Y AND3*]
set address_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend address_n [eco_net_at "u_ring_stop.address\[$bit\]\$_DFFE_PP_" QN SDFH*]
}
set write_n [eco_net_at {u_ring_stop.write$_DFF_P_} QN SDFH*]
set status_bit {u_registers.reg_read_data[5]$_DFFE_PP_}
set id_bit {u_registers.reg_read_data[8]$_DFFE_PP_}

# the sticky bit: set by a region drop or a lost candidate, cleared with the counters
set near [eco_centre [eco_inst $status_bit]]
set flop [eco_spare flop $near]
set drop_n [[$flop findITerm QN] getNet]
set held_or_set [eco_gate nand3 $near drop_held_or_set [list $drop_n $region_drop_n $nothing_lost]]
set drop_next [eco_gate and2 $near drop_next [list $held_or_set $not_cleared]]
eco_connect $flop D $drop_next
puts "eco: drop bit on [$flop getName]"

# read terms of an idle read at address 0x0000 and 0x0002
set drop [eco_gate inv $near drop [list $drop_n]]
set low_read [eco_gate and4 $near low_read [list $address_high_zero [lindex $address_n 2] [lindex $address_n 0] $access_idle]]
set id_read [eco_gate and3 $near id_read [list $low_read [lindex $address_n 1] $write_n]]
set address_1 [eco_gate inv $near address_1 [list [lindex $address_n 1]]]
set status_read [eco_gate and4 $near status_read [list $low_read $address_1 $write_n $drop]]

# each term joins the register's next value
foreach {bit term} [list $id_bit $id_read $status_bit $status_read] {
  set old [eco_net_at $bit D]
  set joined [eco_gate or2 $near "[lindex [split $bit {[]}] 1]_read" [list $old $term]]
  eco_move_load $bit D $joined
}
