set checkpoint 4_global_place
source flow/load.tcl

set block [ord::get_db_block]

# scan flops where global placement left them
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
set chain_count [llength [get_ports scan_in*]]
if {$chain_count != $scan_chains || [llength [get_ports scan_out*]] != $scan_chains} {
  error "scan stitch: the design has [llength [get_ports scan_in*]] scan inputs and [llength [get_ports scan_out*]] scan outputs, the settings ask for $scan_chains chains"
}
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_chain_limit} {
  error "scan stitch: $count flops need chains of $length, over the limit of $scan_chain_limit"
}

proc sync_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# one strip of the die per chain, west to east; each chain runs north up the
# west half of its strip and back south down the east half
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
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

set chain 0
foreach order $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
  set net [[lindex [$inst getITerms] 0] getNet]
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
