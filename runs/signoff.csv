name,figure,value
veu_slice,bench_slot_rate_permille,1000
veu_slice,cell_area_um2,7458.06
veu_slice,core_area_um2,18371.1
veu_slice,die_area_um2,18961.3
veu_slice,excepted_endpoints,369
veu_slice,exceptions,7
veu_slice,hold_slack_ns,0.005185
veu_slice,max_delays_ns,17.325
veu_slice,period_ns,1.1625
veu_slice,power_mw,35.0048
veu_slice,setup_slack_ns,0.011064
veu_slice,synth_cells,45834
veu_slice,timed_endpoints,27394
veu_slice,wire_length_um,468338
veu_slice_eco,bench_slot_rate_permille,1000
veu_slice_eco,cell_area_um2,7549.06
veu_slice_eco,core_area_um2,18371.1
veu_slice_eco,die_area_um2,18961.3
veu_slice_eco,excepted_endpoints,134
veu_slice_eco,exceptions,7
veu_slice_eco,hold_slack_ns,0.006801
veu_slice_eco,max_delays_ns,7.325
veu_slice_eco,period_ns,1.1625
veu_slice_eco,power_mw,35.0135
veu_slice_eco,setup_slack_ns,0.011955
veu_slice_eco,synth_cells,46343
veu_slice_eco,timed_endpoints,21782
veu_slice_eco,wire_length_um,483351
