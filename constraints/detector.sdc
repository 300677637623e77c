# Detector partition constraints

source /opt/signoff/sdc.tcl

# Pick the mode; synthesis and the layout flow time func.
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]

source constraints/margins.sdc

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The SRAMs have a typical timing view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Hold scan_en high in shift so that only the chains are timed at the tester's clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Every port is registered on both sides, and the top takes 600 ps of each port path in either mode.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 600 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 600 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
