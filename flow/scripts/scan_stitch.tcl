# scan chains by location, after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set chains_of_clock {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} ring_clk {15}}

proc scan_clock_root {net} {
  set start $net
  while {![dict exists $::scan_roots $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set ::scan_roots $net [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      dict set ::scan_roots $net ""
      break
    }
    # through clock gates, buffers and inverters
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      dict set ::scan_roots $net ""
      break
    }
  }
  set root [dict get $::scan_roots $net]
  dict set ::scan_roots $start $root
  return $root
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

# flops by clock
set ::scan_roots {}
set flops_of_clock {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of_clock $root]} {
    lappend unclocked [$inst getName]
    set root core_clk
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of_clock $root [list $x $y $inst]
}
if {[llength $unclocked]} {
  puts "scan: [llength $unclocked] flops reach neither clock port and join the core_clk chains, first [lindex $unclocked 0]"
}

# hardened blocks with scan ports are threaded after the level's own segment, in name order
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend blocks [list [$inst getName] $inst]
  }
}
set blocks [lmap entry [lsort -dictionary -index 0 $blocks] {lindex $entry 1}]

# every chain is cut off from what the netlist tied it to
for {set chain 0} {$chain < 16} {incr chain} {
  foreach inst $blocks {
    [$inst findITerm "scan_in\[$chain\]"] disconnect
    [$inst findITerm "scan_out\[$chain\]"] disconnect
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set driving 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {!$driving} {
        odb::dbInst_destroy $driver
      }
    }
  }
}

dict for {clock chains} $chains_of_clock {
  set flops {}
  if {[dict exists $flops_of_clock $clock]} {
    set flops [lsort -integer -index 0 [dict get $flops_of_clock $clock]]
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set count [llength $chains]
  set total [llength $flops]

  # one column of flops per chain, up its west half and down its east half, so both ends face the south edge
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set column [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 1 [lrange $column 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $column $half end]]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set last_location [list [$box xMin] [$box yMin]]
    foreach entry $order {
      lassign $entry x y inst
      [$inst findITerm SI] connect $net
      set net [scan_output_net $inst QN]
      set last_location [list $x $y]
    }

    # a lockup latch ahead of each block holds the bit through the high phase across the partition's skew
    set stage 0
    foreach inst $blocks {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$stage"]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect $clock_net
      set pin [$inst findITerm "scan_in\[$chain\]"]
      [$lockup findITerm Q] connect [odb::dbNet_create $block "scan_lockup_${chain}_${stage}_q"]
      $pin connect [[$lockup findITerm Q] getNet]
      set box [$pin getBBox]
      $lockup setLocation [$box xMin] [$box yMin]
      $lockup setPlacementStatus PLACED
      set net [scan_output_net $inst "scan_out\[$chain\]"]
      incr stage
    }

    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    $buffer setLocation {*}$last_location
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $clock, [llength $order] flops and [llength $blocks] blocks"
  }
}
