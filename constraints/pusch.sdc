# Semporna-PUSCH top constraints

source /opt/signoff/sdc.tcl

# The speed grade's constraints set the core period before they read these;
# the release's is 1000 ps. axil_clk is clk divided by two in either.
if {![info exists grade_period]} {
  set grade_period 1000
}

# Pick the mode; synthesis and the layout flow time func.
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
if {$mode eq "shift"} {
  set core_period 10000
  set axil_period 10000
} else {
  set core_period $grade_period
  set axil_period [expr {2 * $grade_period}]
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# register interface clock, divided by two outside and rising with clk
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

source constraints/margins.sdc

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The estimate banks have a typical timing view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Hold scan_en high in shift so that only the chains are timed at the tester's clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# budgets
if {$mode eq "shift"} {
  set stream_in [expr {0.40 * $core_period}]
  set stream_out [expr {0.40 * $core_period}]
  set axil_io [expr {0.40 * $axil_period}]
  set other_in [expr {0.40 * $core_period}]
  set other_out [expr {0.40 * $core_period}]
} else {
  set stream_in 400
  set stream_out 450
  set axil_io 1100
  set other_in [expr {0.40 * $core_period}]
  set other_out [expr {0.45 * $core_period}]
}
set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# south streams
set stream_inputs [get_ports -filter "direction == input" {s_smp_* s_est_* m_sym_*}]
set stream_outputs [get_ports -filter "direction == output" {s_smp_* s_est_* m_sym_*}]
set_input_delay {*}$core -max $stream_in $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_out $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# register interface
set axil_inputs [get_ports -filter "direction == input" {s_axil_* axil_rst_n}]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil -max $axil_io $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max $axil_io $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# core reset and test ports
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set other_outputs [get_ports scan_out*]
set_input_delay {*}$core -max $other_in $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max $other_out $other_outputs
set_output_delay {*}$core -min 0 $other_outputs
