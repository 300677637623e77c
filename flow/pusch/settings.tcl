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
set bank_channel 10.0
set bank_row_gap 30.0

# Pins
set pin_layer M5
set south_ports {s_smp_tvalid s_smp_tready s_smp_tdata s_smp_tuser s_smp_tlast
  s_est_tvalid s_est_tready s_est_tdata s_est_tuser s_est_tlast
  m_sym_tvalid m_sym_tready m_sym_tdata m_sym_tid m_sym_tlast}
set north_ports {clk rst_n axil_clk axil_rst_n s_axil_* scan_en scan_in scan_out}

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
