name,figure,value
detector,bench_cycles,92301
detector,bench_lanes,1
detector,bench_re_per_kcycle,248.2
detector,bench_sustained_from_ns,30758
detector,bench_sustained_to_ns,70357
detector,cell_area_um2,5335.26
detector,core_area_um2,15830.7
detector,die_area_um2,16378.9
detector,excepted_endpoints,0
detector,exceptions,1
detector,hold_slack_ns,0.010801
detector,period_ns,1
detector,power_mw,25.6322
detector,setup_slack_ns,0.038546
detector,synth_cells,28611
detector,timed_endpoints,33753
detector,wire_length_um,177610
detector_fast,bench_cycles,92301
detector_fast,bench_lanes,1
detector_fast,bench_re_per_kcycle,248.2
detector_fast,bench_sustained_from_ns,27313
detector_fast,bench_sustained_to_ns,62477
detector_fast,cell_area_um2,5416.7
detector_fast,core_area_um2,15830.7
detector_fast,die_area_um2,16378.9
detector_fast,excepted_endpoints,0
detector_fast,exceptions,1
detector_fast,hold_slack_ns,0.008024
detector_fast,lanes,1
detector_fast,period_ns,0.888
detector_fast,power_mw,28.0959
detector_fast,setup_slack_ns,0.032196
detector_fast,synth_cells,29643
detector_fast,timed_endpoints,33723
detector_fast,wire_length_um,175194
detector_l2,bench_cycles,51733
detector_l2,bench_lanes,2
detector_l2,bench_re_per_kcycle,496.3
detector_l2,bench_sustained_from_ns,20850
detector_l2,bench_sustained_to_ns,40653
detector_l2,cell_area_um2,6353.57
detector_l2,core_area_um2,17790.2
detector_l2,die_area_um2,18371.1
detector_l2,excepted_endpoints,0
detector_l2,exceptions,1
detector_l2,hold_slack_ns,0.005821
detector_l2,lanes,2
detector_l2,period_ns,1
detector_l2,power_mw,30.9227
detector_l2,setup_slack_ns,0.039782
detector_l2,synth_cells,35038
detector_l2,timed_endpoints,38669
detector_l2,wire_length_um,203424
pusch,bench_cycles,92301
pusch,bench_lanes,1
pusch,bench_re_per_kcycle,248.2
pusch,bench_sustained_from_ns,30758
pusch,bench_sustained_to_ns,70357
pusch,cell_area_um2,5355.6
pusch,core_area_um2,43243.6
pusch,die_area_um2,113164
pusch,excepted_endpoints,0
pusch,exceptions,1
pusch,hold_slack_ns,0.002224
pusch,period_ns,1
pusch,power_mw,155.573
pusch,re_per_lane_kcycle,248.2
pusch,setup_slack_ns,0.059228
pusch,synth_cells,26215
pusch,timed_endpoints,42302
pusch,wire_length_um,523860
pusch_eco,bench_cycles,92301
pusch_eco,bench_lanes,1
pusch_eco,bench_re_per_kcycle,248.2
pusch_eco,bench_sustained_from_ns,30758
pusch_eco,bench_sustained_to_ns,70357
pusch_eco,cell_area_um2,5322.36
pusch_eco,core_area_um2,43243.6
pusch_eco,die_area_um2,113164
pusch_eco,excepted_endpoints,0
pusch_eco,exceptions,1
pusch_eco,hold_slack_ns,0.001815
pusch_eco,period_ns,1
pusch_eco,power_mw,155.58
pusch_eco,re_per_lane_kcycle,248.2
pusch_eco,setup_slack_ns,0.075823
pusch_eco,synth_cells,26179
pusch_eco,timed_endpoints,42290
pusch_eco,wire_length_um,526992
pusch_fast,bench_cycles,92301
pusch_fast,bench_lanes,1
pusch_fast,bench_re_per_kcycle,248.2
pusch_fast,bench_sustained_from_ns,27313
pusch_fast,bench_sustained_to_ns,62477
pusch_fast,cell_area_um2,5631.96
pusch_fast,core_area_um2,43243.6
pusch_fast,die_area_um2,113164
pusch_fast,excepted_endpoints,0
pusch_fast,exceptions,1
pusch_fast,hold_slack_ns,0.005018
pusch_fast,lanes,1
pusch_fast,period_ns,0.888
pusch_fast,power_mw,169.162
pusch_fast,re_per_kcycle,248.2
pusch_fast,re_per_lane_kcycle,248.2
pusch_fast,setup_slack_ns,0.011418
pusch_fast,synth_cells,26730
pusch_fast,timed_endpoints,42302
pusch_fast,wire_length_um,519877
pusch_fast_eco,bench_cycles,92301
pusch_fast_eco,bench_lanes,1
pusch_fast_eco,bench_re_per_kcycle,248.2
pusch_fast_eco,bench_sustained_from_ns,27313
pusch_fast_eco,bench_sustained_to_ns,62477
pusch_fast_eco,cell_area_um2,5428.13
pusch_fast_eco,core_area_um2,43243.6
pusch_fast_eco,die_area_um2,113164
pusch_fast_eco,excepted_endpoints,0
pusch_fast_eco,exceptions,1
pusch_fast_eco,hold_slack_ns,0.00632
pusch_fast_eco,lanes,1
pusch_fast_eco,period_ns,0.888
pusch_fast_eco,power_mw,168.841
pusch_fast_eco,re_per_kcycle,248.2
pusch_fast_eco,re_per_lane_kcycle,248.2
pusch_fast_eco,setup_slack_ns,0.017284
pusch_fast_eco,synth_cells,26959
pusch_fast_eco,timed_endpoints,42290
pusch_fast_eco,wire_length_um,519165
pusch_l2,bench_cycles,51733
pusch_l2,bench_lanes,2
pusch_l2,bench_re_per_kcycle,496.3
pusch_l2,bench_sustained_from_ns,20850
pusch_l2,bench_sustained_to_ns,40653
pusch_l2,cell_area_um2,5314.93
pusch_l2,core_area_um2,48253.5
pusch_l2,die_area_um2,126398
pusch_l2,excepted_endpoints,0
pusch_l2,exceptions,1
pusch_l2,hold_slack_ns,0.005289
pusch_l2,lanes,2
pusch_l2,period_ns,1
pusch_l2,power_mw,177.988
pusch_l2,re_per_kcycle,496.3
pusch_l2,re_per_lane_kcycle,248.15
pusch_l2,setup_slack_ns,0.041382
pusch_l2,synth_cells,26251
pusch_l2,timed_endpoints,42302
pusch_l2,wire_length_um,533661
pusch_l2_eco,bench_cycles,51733
pusch_l2_eco,bench_lanes,2
pusch_l2_eco,bench_re_per_kcycle,496.3
pusch_l2_eco,bench_sustained_from_ns,20850
pusch_l2_eco,bench_sustained_to_ns,40653
pusch_l2_eco,cell_area_um2,5364.42
pusch_l2_eco,core_area_um2,48253.5
pusch_l2_eco,die_area_um2,126398
pusch_l2_eco,excepted_endpoints,0
pusch_l2_eco,exceptions,1
pusch_l2_eco,hold_slack_ns,0.006557
pusch_l2_eco,lanes,2
pusch_l2_eco,period_ns,1
pusch_l2_eco,power_mw,177.689
pusch_l2_eco,re_per_kcycle,496.3
pusch_l2_eco,re_per_lane_kcycle,248.15
pusch_l2_eco,setup_slack_ns,0.010036
pusch_l2_eco,synth_cells,26115
pusch_l2_eco,timed_endpoints,42290
pusch_l2_eco,wire_length_um,536928
