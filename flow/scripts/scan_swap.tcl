# scan flops in place of plain ones
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# the flops of synchronizer and reset_sync stay plain: both modules name their first flop first_stage, and every
# flop under the same instance belongs to them
set plain_prefixes {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*[./])first_stage} [$inst getName] -> prefix]} {
    dict set plain_prefixes $prefix 1
  }
}
puts "scan: [dict size $plain_prefixes] synchronizer instances stay without scan: [lsort [dict keys $plain_prefixes]]"

set swapped 0
set kept 0
set others {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_.*)$} $master_name {SDF\1\2} scan_name]} {
    if {[regexp {^(DFF|ASYNC|SDF|DHL|DLL)} $master_name]} {
      dict incr others $master_name
    }
    continue
  }
  set plain 0
  foreach prefix [dict keys $plain_prefixes] {
    if {[string first $prefix $name] == 0} {
      set plain 1
      break
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  # the scan twin has two more pins, so swapMaster refuses it: rebuild the instance under its own name
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept, other sequential cells: $others"
