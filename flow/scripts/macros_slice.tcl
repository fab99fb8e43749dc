# slice macros: candidate lists along the north edge, reorder banks, rule stores and window along the south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.27

# macros by master, and the two kinds of 256x64 by name
set candidates {}
set windows {}
set reorder_banks {}
set rule_stores {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set entry [list [$inst getName] $inst]
  switch -glob -- [$master getName] {
    fakeram7_64x256 { lappend candidates $entry }
    fakeram_256x128 { lappend windows $entry }
    fakeram_256x64 {
      if {[string match -nocase *rule* [$inst getName]]} {
        lappend rule_stores $entry
      } else {
        lappend reorder_banks $entry
      }
    }
    default { puts "macros: [$inst getName] ([$master getName]) is not placed by this script" }
  }
}
foreach group {candidates windows reorder_banks rule_stores} {
  set $group [lmap entry [lsort -dictionary -index 0 [set $group]] {lindex $entry 1}]
  puts "macros: [llength [set $group]] $group: [lmap inst [set $group] {$inst getName}]"
}

# candidate lists in pairs, the west one MY and the east one R0, so both pin edges face the two lanes between them.
# Neighbouring macros stand two sites apart: their widths are off the site grid, and the sliver that rounding left
# between their obstructions broke the 72 nm spacing of wide metal on M1 to M4
set pair_count [expr {([llength $candidates] + 1) / 2}]
set pair_width [expr {($core_right - $core_left) / max(1, $pair_count)}]
set index 0
foreach inst $candidates {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set pair [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {$core_left + $pair * $pair_width}]
    set orientation MY
  } else {
    set x [expr {$core_left + ($pair + 1) * $pair_width - $width}]
    set orientation R0
  }
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  if {$orientation eq "R0"} {
    set x [expr {$x - 2 * $site_width}]
  }
  set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr index
}

# south edge, west to east: reorder banks facing each other in pairs, a rule store facing the centre, the window
# pair around the middle, and the mirror image of the west end
set facing_gap 16.2
set half_banks [expr {([llength $reorder_banks] + 1) / 2}]
set half_rules [expr {([llength $rule_stores] + 1) / 2}]
set west_banks [lrange $reorder_banks 0 [expr {$half_banks - 1}]]
set east_banks [lrange $reorder_banks $half_banks end]
set west_rules [lrange $rule_stores 0 [expr {$half_rules - 1}]]
set east_rules [lrange $rule_stores $half_rules end]
set bank_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set bank_width [expr {ceil($bank_width / $site_width - 1e-6) * $site_width + 2 * $site_width}]

set x $core_left
foreach {outer inner} $west_banks {
  place_macro -macro_name [$outer getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + $bank_width + $facing_gap}]
  if {$inner ne ""} {
    place_macro -macro_name [$inner getName] -location [list $x $core_bottom] -orientation R0
    set x [expr {$x + $bank_width}]
  }
}
foreach inst $west_rules {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + $bank_width}]
}

set x $core_right
foreach {outer inner} [lreverse $east_banks] {
  set x [expr {$x - $bank_width}]
  place_macro -macro_name [$outer getName] -location [list $x $core_bottom] -orientation R0
  if {$inner ne ""} {
    set x [expr {$x - $facing_gap - $bank_width}]
    place_macro -macro_name [$inner getName] -location [list $x $core_bottom] -orientation MY
  }
}
foreach inst [lreverse $east_rules] {
  set x [expr {$x - $bank_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
}

# the byte test takes all 256 read bits of the pair and the ports enter beside it, so the window pair stands further
# apart: at the banks' spacing the read bits of the west window ran back over it to logic that did not fit between
set window_gap 32.4
set middle [expr {($core_left + $core_right) / 2}]
set index 0
foreach inst $windows {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {$index % 2 == 0} {
    set x [expr {$middle - $window_gap / 2 - $width}]
    set orientation MY
  } else {
    set x [expr {$middle + $window_gap / 2}]
    set orientation R0
  }
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
  incr index
}
