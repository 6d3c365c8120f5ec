set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
source flow/$design/settings.tcl

set_thread_count $::env(NUM_THREADS)

# slow and fast corners together, so that repair sees setup and hold where each is worst
define_corners slow fast
read_db $results/$checkpoint.odb
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
# settings of the layout tool's own, beyond OpenROAD's commands
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
source flow/port_buffers.tcl
