# registers keep their module's name through synthesis and gates do not, so a gate joins a group when everything it
# drives ends at that group's registers; the placer's regions keep every cell that is not a member out of them, so a
# region must hold its module's gates as well as its registers
proc cell_group_of {inst} {
  if {[dict exists $::cell_group_label $inst]} {
    return [dict get $::cell_group_label $inst]
  }
  set label ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      set label other
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [cell_group_of [$load getInst]]
      if {$label eq ""} {
        set label $other
      } elseif {$label ne $other} {
        set label other
      }
    }
  }
  if {$label eq ""} {
    set label other
  }
  dict set ::cell_group_label $inst $label
  return $label
}

proc cell_groups {patterns} {
  set block [ord::get_db_block]

  # registers, clock gates and macros are named: by the patterns, or else in no group
  set ::cell_group_label {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string first . $name] >= 0} {
      set found other
      foreach {group pattern} $patterns {
        if {[regexp -- $pattern $name]} {
          set found $group
          break
        }
      }
      dict set ::cell_group_label $inst $found
    }
  }

  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set group [cell_group_of $inst]
    if {$group ne "other"} {
      dict lappend groups $group $inst
    }
  }
  unset ::cell_group_label
  return $groups
}
