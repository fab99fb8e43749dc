# netlist edits on spare cells for a change in metal only: each edit rewires pins of cells that are already placed,
# so the cells, their places and sizes stay as the base layers have them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_touched {}
set ::eco_used {}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

# the net on a pin, with the master of its driver checked, so that a base that differs from the one this change was
# written for stops the change
proc eco_net_at {name pin {driver_master ""}} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  if {$driver_master ne ""} {
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match $driver_master $found]} {
      error "eco: [$net getName] on $name/$pin is driven by $found, not $driver_master"
    }
  }
  return $net
}

# a net followed back through buffers that repair put in, to the net of the logic that drives it
proc eco_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc eco_net {name {driver_master ""}} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {$driver_master ne ""} {
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match $driver_master $found]} {
      error "eco: $name is driven by $found, not $driver_master"
    }
  }
  return $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the unused spare of a kind nearest to a point; a spare is unused while its output is open, or for a flop while its D
# is still on the tie
proc eco_spare {kind point} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_${kind}_*" $name] || [lsearch -exact $::eco_used $name] >= 0} {
      continue
    }
    if {$kind eq "flop"} {
      set free [string match spare_*_low* [[[$inst findITerm D] getNet] getName]]
    } else {
      set free 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
    }
    if {!$free} {
      continue
    }
    lassign [eco_centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare $kind left"
  }
  lappend ::eco_used [$best getName]
  return $best
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

# one input of a spare moved from its tie to a net
# spares and their ties are kept from repair, which the edit lifts for the moment of the change
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    eco_touch $old
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  eco_touch $net
}

# a spare gate on the given nets, its inputs in pin order, with its output on a new net
proc eco_gate {kind point name inputs} {
  set inst [eco_spare $kind $point]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  set pins [lsort $pins]
  # every input is given, since a spare input stays tied low
  if {[llength $inputs] != [llength $pins]} {
    error "eco: [$inst getName] has [llength $pins] inputs, not [llength $inputs]"
  }
  foreach pin $pins net $inputs {
    eco_connect $inst $pin $net
  }
  set output [odb::dbNet_create [ord::get_db_block] "eco_$name"]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setDoNotTouch $kept
  eco_touch $output
  puts "eco: $name on [$inst getName] ([[$inst getMaster] getName]), inputs [lmap net $inputs {$net getName}]"
  return $output
}

# a load of one net moved onto another
proc eco_move_load {name pin net} {
  eco_connect [eco_inst $name] $pin $net
}
