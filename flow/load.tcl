set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
source flow/$design/settings.tcl

set_thread_count $::env(NUM_THREADS)

if {[info exists checkpoint]} {
  read_db $results/$checkpoint.odb
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
# the slow corner only
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {![info exists checkpoint]} {
  read_verilog $results/synth/$design.v
  link_design $design
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
# settings of the layout tool's own, beyond OpenROAD's commands
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
