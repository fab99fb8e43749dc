foreach name {POWER_LIBS POWER_MACRO_LIBS POWER_LEFS POWER_DEF POWER_SPEF POWER_SDC POWER_SAIF POWER_SCOPE POWER_MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# typical corner
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# The timer carries activity only along combinational arcs, so every net behind a macro's clocked outputs would
# be left without activity, whatever the SAIF says. Each macro is read from a copy whose clocked arcs are
# combinational, which changes no power figure.
foreach lib $::env(POWER_MACRO_LIBS) {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set copy [file tail $lib]
  set channel [open $copy w]
  puts -nonewline $channel [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational}]
  close $channel
  read_liberty $copy
}

# layout and parasitics
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# With a clock defined, the timer gives every pin that the clock reaches from its port the clock's rate in place of
# the SAIF's, and with the macros' arcs combinational that takes in their read data too. So the clocks are noted
# and deleted, the SDC's drivers, loads and case values stay, and the simulation gives every pin its activity.
set periods [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set periods [get_full_name $source] [get_property $clock period]
  }
}
delete_clock -all

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# each clock must have run at the SDC's period, within 1%, taken from its high time per pulse so that a bench
# that stops its clocks before the end still passes
dict for {port period} $periods {
  lassign [get_property [get_ports $port] activity] density duty
  set simulated [expr {$density > 0 ? 4.0 * $duty / $density / [sta::time_ui_sta 1.0] : 0.0}]
  puts "power_ratio period $port $simulated $period"
  if {abs($simulated - $period) > 0.01 * $period} {
    error "$port ran at a period of $simulated in the simulation, against $period in the SDC"
  }
}

# clock network by netlist, from each clock port forward through buffers, inverters and clock gates
set role [dict create]
set free_sinks 0
set gated_sinks 0
dict for {port period} $periods {
  # the port and its net share a name in a layout read from DEF
  set pending [list [list [get_nets $port] free]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net branch
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $role $name]} continue
      set cell [get_property $inst ref_name]
      if {$cell in $::env(POWER_MACROS)} {
        dict set role $name macro
        continue
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        dict set role $name tree_$branch
        set next $branch
      } elseif {[regexp {^ICG} $cell]} {
        dict set role $name gate
        set next gated
      } else {
        dict set role $name register_$branch
        incr ${branch}_sinks
        continue
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend pending [list [get_nets -of_objects $output] $next]
      }
    }
  }
}
puts "power_ratio sinks free $free_sinks"
puts "power_ratio sinks gated $gated_sinks"

# power of every cell, and of the macros apart
set macros [dict create]
foreach master $::env(POWER_MACROS) {
  dict set macros $master 0
}
set shares [dict create tree_free 0.0 tree_gated 0.0 gate 0.0 register_free 0.0 register_gated 0.0 other 0.0]
set left [open unannotated.txt w]
set annotated 0
set total 0.0
set macro 0.0
set pins 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set connected [lmap pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set pin
  }]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength $connected]} {
      error "$cell has no Liberty"
    }
    continue
  }
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $watts}]
  if {[dict exists $macros $cell]} {
    set macro [expr {$macro + $watts}]
    dict incr macros $cell
  } else {
    set name [get_full_name $inst]
    set class [expr {[dict exists $role $name] ? [dict get $role $name] : "other"}]
    dict set shares $class [expr {[dict get $shares $class] + $watts}]
  }
  foreach pin $connected {
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {saif user}} {
      incr annotated
    } else {
      puts $left "[get_full_name $pin] $origin"
    }
  }
}
close $left

# a macro that the layout lacks would leave its power among the cells
dict for {master count} $macros {
  puts "power_ratio instances $master $count"
  if {$count == 0} {
    error "no instance of $master"
  }
}
dict for {class watts} $shares {
  puts "power_ratio share $class $watts"
}
puts "power_ratio total $total"
puts "power_ratio macro $macro"
puts "power_ratio macros [tcl::mathop::+ {*}[dict values $macros]]"
puts "power_ratio pins $pins"
puts "power_ratio annotated $annotated"
report_power
puts "power_ratio done"
