# Stage setup

set started [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
source $flow_dir/$design/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/pins.tcl
set_thread_count $::env(NUM_CORES)
