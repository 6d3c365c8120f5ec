set checkpoint 9_final
source flow/load.tcl

# a layout with shorts or opens left by the router is refused, and no parasitics are written for it
set corner $::env(VIEW_CORNER)
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  puts "extract: no parasitics of $design at $corner, the layout has faults: $message"
  exit 1
}

file mkdir $results/views
write_spef $results/views/${design}_$corner.spef
