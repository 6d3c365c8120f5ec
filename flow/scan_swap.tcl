set checkpoint 2_pdn
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each plain flop becomes the scan flop of the same drive and threshold
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops, [llength $kept] other sequential cells kept"
foreach name $kept {
  puts "scan swap: not swapped $name"
}

global_connect

write_db $results/3_scan_swap.odb
write_def $results/3_scan_swap.def
