# Top settings

# Outline
set partition_channel 10.0
set aspect_ratio 1.6
# Rows and straps stop short of the die's edges, which leaves the pins
# their room. The partitions stand in that margin, flush with the die.
set core_margin 2.16

# Partitions and banks
set macro_halo 2.0
set partition_orientations {u_det0 R0 u_det1 MX u_det2 MY u_det3 R180}
# Offset and pitch of the M4 tracks, on which the partitions' pins lie
set partition_pin_tracks {0.012 0.048}
set bank_channel 10.0
set bank_row_gap 30.0

# Power grid above the partitions' M6
# M8 and M9 straps of each rail lie every 10 um, and the M8 offset puts an
# M8 strap of its rail under every bump (see the power grid script).
set m7_strap_width 0.544
set m7_strap_spacing 0.5
set m7_strap_pitch 5.4
set m7_strap_offset 2.0
set upper_strap_width 1.6
set upper_strap_spacing 3.4
set upper_strap_pitch 10.0
set m8_strap_offset 5.34
set m9_strap_offset 2.5

# Pins
set pin_layer M5
set south_ports {s_smp_tvalid s_smp_tready s_smp_tdata s_smp_tuser s_smp_tlast
  s_est_tvalid s_est_tready s_est_tdata s_est_tuser s_est_tlast
  m_sym_tvalid m_sym_tready m_sym_tdata m_sym_tid m_sym_tlast}
set north_ports {clk rst_n axil_clk axil_rst_n s_axil_* scan_en scan_in scan_out}
# Every pin takes its place from the frozen table. The placer would put
# them elsewhere for another netlist: with the revision field's tie cells it
# moved 125 of the north pins.
set frozen_pin_table flow/pins.tsv

# Routing
set min_routing_layer M2
set max_routing_layer M7
set grid_pin_layer M9

# Taps
set tap_distance 25

# Scan
set scan_chains 9

# Placement
set place_density 0.60

# Spare cells, a cluster on every grid point of the column and four more
# around each unit that a change is most likely to touch
set spare_pitch 50.0
set spare_units {u_regs u_status u_disp u_merge}
set spare_unit_offset 12.0
set spare_cluster {SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
# Partitions whose clock pin gets delay buffers after the tree, with their cells.
# Timed flat at SS on the base with the spare flops (run pusch-11), the top's
# registers on the ports of u_det1 and u_det2 were clocked 8.7 to 34.8 and
# 10.3 to 34.0 ps after the partitions' own, those of u_det0 and u_det3
# -1.7 to 22.9 ps: every partition stood early, by more than the layout
# tool's reading from the views gave (up to 25.0 ps). One buffer on each
# clock pin, about 10 ps at SS, takes every partition later alike.
set partition_clock_delays {u_det0 BUFx2_ASAP7_75t_L u_det1 BUFx2_ASAP7_75t_L
  u_det2 BUFx2_ASAP7_75t_L u_det3 BUFx2_ASAP7_75t_L}
# axil_clk drives only the register block, so its tree is delayed at the
# root by a chain of small buffers until it meets clk at the crossings
set axil_delay_buffer BUFx2_ASAP7_75t_L
set axil_delay_limit 40

# Repair
set setup_margin 10
set hold_margin 10
# On the routes only the ends below this margin are padded again. It leaves
# room for extraction, which took a shift path 4 ps below a margin of 4 ps.
set routed_hold_margin 8
set scan_enable_buffer BUFx12f_ASAP7_75t_L
# The partitions' scan enables get their branch from the port after the
# tree (cts), or ahead of all repair (place)
set scan_enable_branch cts
# SLVT, freed for setup repair only, without the smallest drives
set setup_cells {*/*_ASAP7_75t_SL}
set small_cells {*/*x1p*_ASAP7_75t_SL */*xp*_ASAP7_75t_SL}
# Delay cells, freed for hold repair only
set hold_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}

# Global route
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Detailed route and fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Routed change
set port_buffer BUFx2_ASAP7_75t_R

# Extraction
set extraction_rules rcx_patterns.rules

# The two-lane derivative's settings follow, where the build names it
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source [file join [file dirname [file normalize [info script]]] settings$::env(VARIANT).tcl]
}
