# Detector partition constraints of the speed grade (detector_fast): the
# release's, with clk at 0.888 ns and the port budgets re-split. The release
# gives 400 ps of each port path to the partition and 600 to the top. Routed
# at release 1.0, the partition used at most 342 ps on an input (scan_en to a
# clock gate's test enable, 58 ps to spare) and 252 ps on an output (out_last,
# 148 to spare). Inputs keep 388 ps inside, 46 over that use, and give the top
# 500; outputs keep 308 inside, 56 over, and give the top 580.
set grade_period 888
set top_input_share 500
set top_output_share 580
source constraints/detector.sdc
