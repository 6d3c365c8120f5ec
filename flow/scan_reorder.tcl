# Each chain was stitched by placement before the tree stood. A shift between flops on
# different leaves of the tree meets their skew with no common path to take back: on the
# layout of run 18 every scan link that missed hold at FF joined two leaves, and no link
# within one leaf missed. So, once the tree stands, each chain keeps its flops but takes
# them leaf by leaf, the leaves in the order the chain first reaches them and the flops
# of a leaf in chain order. The first and last flops stay, so the scan ports keep their links.

proc scan_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the scan input pin fed from this net, through buffers and inverters; "" if none
proc scan_next_pin {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found $term
      } elseif {[scan_is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan reorder: net [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc scan_chain_flops {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  while {1} {
    set pin [scan_next_pin $net]
    if {$pin eq ""} break
    set inst [$pin getInst]
    if {[llength $flops] > 100000} {
      error "scan reorder: the chain from $port does not end"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan reorder: [$inst getName] on the chain from $port has no output net"
    }
  }
  return $flops
}

proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan reorder: [$inst getName] has no clock"
  }
  return [$net getName]
}

# a repeater left driving nothing goes, and so on back along its input while that is idle too
proc scan_remove_idle {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_repeater [$driver getInst]]} break
    set inst [$driver getInst]
    set input "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc order_scan_chains_by_leaf {first count} {
  set block [ord::get_db_block]
  set links 0
  set leaf_changes 0
  set leaf_changes_before 0
  set idle {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set flops [scan_chain_flops $block "scan_in\[$chain\]"]
    if {[llength $flops] < 3} continue
    set head [lindex $flops 0]
    set tail [lindex $flops end]

    set leaves {}
    set members [dict create]
    set previous ""
    foreach inst $flops {
      set leaf [scan_leaf $inst]
      if {$previous ne "" && $leaf ne $previous} {
        incr leaf_changes_before
      }
      set previous $leaf
      if {$inst eq $head || $inst eq $tail} continue
      if {![dict exists $members $leaf]} {
        lappend leaves $leaf
      }
      dict lappend members $leaf $inst
    }
    # the head's leaf first and the tail's last, so that both join their own leaf
    set head_leaf [scan_leaf $head]
    set tail_leaf [scan_leaf $tail]
    set ordered {}
    foreach leaf [concat [list $head_leaf] $leaves [list $tail_leaf]] {
      if {[lsearch -exact $ordered $leaf] < 0} {
        lappend ordered $leaf
      }
    }
    if {$tail_leaf ne $head_leaf} {
      set ordered [concat [lsearch -all -inline -not -exact $ordered $tail_leaf] [list $tail_leaf]]
    }
    set order [list $head]
    foreach leaf $ordered {
      if {[dict exists $members $leaf]} {
        lappend order {*}[dict get $members $leaf]
      }
    }
    lappend order $tail
    if {[llength $order] != [llength $flops]} {
      error "scan reorder: chain $chain has [llength $flops] flops, the new order [llength $order]"
    }

    # each scan input to its new predecessor's output
    for {set index 1} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
      set pin [$inst findITerm SI]
      set old [$pin getNet]
      if {$old ne $source} {
        $pin disconnect
        $pin connect $source
        lappend idle [$old getName]
        incr links
      }
    }
    set previous ""
    foreach inst $order {
      set leaf [scan_leaf $inst]
      if {$previous ne "" && $leaf ne $previous} {
        incr leaf_changes
      }
      set previous $leaf
    }
  }
  set removed 0
  foreach name [lsort -unique $idle] {
    incr removed [scan_remove_idle [$block findNet $name]]
  }
  puts "scan reorder: chains $first to [expr {$first + $count - 1}], $links links moved,\
    links between leaves $leaf_changes_before before and $leaf_changes after, $removed idle repeaters removed"
}
