# Top constraints of the speed grade (pusch_fast): the release's, with clk at
# 0.888 ns and axil_clk at 1.776 ns. The south-stream and AXI4-Lite budgets
# are absolute and stay; the other ports keep their share of the period.
set grade_period 888
source constraints/pusch.sdc
