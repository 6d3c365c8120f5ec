set_thread_count $::env(NUM_THREADS)

# cells and srams of the corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# the banks as gates: their netlist is linked, and the macro view of the top's layout is never read
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
read_verilog $bank_netlist
read_verilog $top_netlist
link_design dmem

# every bank linked to its netlist, every leaf cell to a library cell (the banks' clock-pin
# delay buffers share the banks' prefix)
set banks [get_cells -filter "ref_name == dmem_bank" u_bank*]
set bank_names [lsort [lmap bank $banks {get_full_name $bank}]]
if {$bank_names ne [lmap index {0 1 2 3 4 5 6 7} {string cat u_bank $index}]} {
  error "banks found: $bank_names"
}
foreach bank $banks {
  if {![get_property $bank is_hierarchical] || [get_property $bank ref_name] ne "dmem_bank"} {
    error "[get_full_name $bank] is not linked to the bank netlist"
  }
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]

# drivers that report_parasitic_annotation lists as unannotated or partial, by level
proc annotation_by_level {kind levels} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set found [dict create]
  foreach level $levels {
    dict set found $level {}
  }
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$section eq $kind && [regexp {^\s+(\S+)$} $line -> pin]} {
      set level top
      regexp {^(u_bank[0-7])/} $pin -> level
      dict lappend found $level $pin
    }
  }
  return $found
}

proc counts {found} {
  join [lmap {level pins} $found {string cat $level " " [llength $pins]}] {, }
}

# parasitics: each bank's under its instance, then the top's own nets. The partial
# drivers are counted after each file, as the report covers only the file read last.
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spef $::env(FLAT_BANK_SPEF)
set levels [list {*}$bank_names top]
set wires [dict create]
set spef_notes {}
foreach level $levels {
  set spef [expr {$level eq "top" ? $top_spef : $bank_spef}]
  if {$spef eq "" || ![file exists $spef]} {
    dict set wires $level "no parasitics, no SPEF at '$spef'"
    continue
  }
  if {$level eq "top"} {
    with_output_to_variable warnings {read_spef $spef}
  } else {
    with_output_to_variable warnings {read_spef -path $level $spef}
  }
  dict set wires $level "extracted wires from $spef"
  set warnings [lsearch -all -inline -not [split $warnings \n] ""]
  lappend spef_notes "SPEF warnings for $level: [llength $warnings]"
  foreach warning $warnings {
    lappend spef_notes "  $warning"
  }
  lappend spef_notes "drivers with partial parasitics after the $level SPEF: [counts [annotation_by_level partial $levels]]"
}

# constraints of the mode; port budgets follow the clock tree, so it counts as built
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc constraints/dmem_$mode.sdc
set_propagated_clock [all_clocks]

# the bank's own derates, which its view carries into the top
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
