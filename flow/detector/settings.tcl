# Detector settings

# Outline
# Frozen from the routed area of the last layout before the freeze: cells,
# taps and macros took 51.8% of a 128.52 um core, which is 8,556 um2, so a
# core of 125.82 um (233 row pairs) puts the routed layout at 54%. The
# outline and the pins stay as they are from here on.
set core_side 125.82
set core_margin 1.08

# Macros
set macro_halo 2.7
set macro_orientation MY

# Pins
# Each pin takes its place from the frozen table: the pin placer puts them
# elsewhere once the netlist changes.
set frozen_pin_table flow/pins.tsv
set pin_edge right
set pin_layer M4
set estimate_share 0.40
set control_share 0.10

# Routing
set min_routing_layer M2
set max_routing_layer M6
set grid_pin_layer M6

# Taps
set tap_distance 25

# Scan
set scan_chains 2

# Placement
set place_density 0.60

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30

# Repair margins
# Hold inside a partition reads 4 to 6 ps worse in the top's flat timing
# than alone, so hold is repaired to 15 ps at the fast corner.
set hold_margin 15
set setup_margin 10

# Global routing
# M6 loses a third of its tracks to the straps, and its only edges over
# capacity lay over the decision SRAM, so it keeps a smaller reserve.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10}

# Detailed routing and fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Extraction
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
set extraction_rules rcx_patterns.rules

# Routed changes
set port_buffer BUFx2_ASAP7_75t_R

# The two-lane derivative's settings follow, where the build names it
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source [file join [file dirname [file normalize [info script]]] settings$::env(VARIANT).tcl]
}
