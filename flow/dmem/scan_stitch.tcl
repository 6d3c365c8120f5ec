set checkpoint 4_global_place
source flow/load.tcl

set block [ord::get_db_block]

# the top's scan flops where global placement left them, by clock: a chain
# never changes clock, since a shift from one clock to the other would need
# a lockup latch
set domain_flops [dict create]
foreach clock $scan_clocks {
  foreach inst [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_flops [get_full_name $inst] $clock
  }
}
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set sta_name [get_full_name [sta::db_inst_to_sta $inst]]
  if {![dict exists $domain_flops $sta_name]} {
    error "scan stitch: $name is clocked by none of $scan_clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domain_flops $sta_name] [list $inst $x $y]
}

set ports [llength [get_ports scan_in*]]
if {$ports != [llength [get_ports scan_out*]] || $scan_first_chain + $scan_chains > $ports} {
  error "scan stitch: chains $scan_first_chain to [expr {$scan_first_chain + $scan_chains - 1}] need scan ports the design has not"
}

proc sync_first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# one strip of the die per chain, west to east; each chain runs north up the
# west half of its strip and back south down the east half
proc order_chains {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap flop [concat $north $south] {lindex $flop 0}]

    # a chain must not end on the first stage of a synchronizer
    for {set turn 1} {$turn < [llength $order] && [sync_first_stage [lindex $order end]]} {incr turn} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lappend chains $order
  }
  return $chains
}

# chains divided between the clocks by their flops, at least one each
set total 0
dict for {clock list} $flops {
  incr total [llength $list]
}
set chains {}
set left $scan_chains
set clocks [dict keys $flops]
foreach clock $clocks {
  set count [llength [dict get $flops $clock]]
  if {$clock eq [lindex $clocks end]} {
    set share $left
  } else {
    set share [expr {max(1, round(double($scan_chains) * $count / $total))}]
  }
  incr left -$share
  set length [expr {($count + $share - 1) / $share}]
  if {$length > $scan_chain_limit} {
    error "scan stitch: $count flops on $clock need chains of $length, over the limit of $scan_chain_limit"
  }
  lappend chains {*}[order_chains [dict get $flops $clock] $share]
}

# stitch: scan input, QN to SI along the chain, last QN to the scan output
proc flop_output {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set chain $scan_first_chain
foreach order $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set net [flop_output $block $inst]
  }

  # the scan output is tied low in the RTL: drive it from the last flop instead
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set driver [$tied getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  puts "scan stitch: chain $chain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}

# ties that fed only the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    puts "scan stitch: removed [$inst getName], which has no loads left"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

write_db $results/5_scan_stitch.odb
write_def $results/5_scan_stitch.def
