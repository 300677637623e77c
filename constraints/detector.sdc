# Detector partition constraints

source /opt/signoff/sdc.tcl

# The speed grade's constraints set the period and the top's shares of the
# port paths before they read these; the release's are 1000, 600 and 600 ps.
foreach {name value} {grade_period 1000 top_input_share 600 top_output_share 600} {
  if {![info exists $name]} {
    set $name $value
  }
}

# Pick the mode; synthesis and the layout flow time func.
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $grade_period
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

# Every port is registered on both sides, and the top takes its share of each port path in either mode.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $top_input_share [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $top_output_share [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
