name,figure,value
caelum_dcf,bench_mpixel_per_s,140.61
caelum_dcf,cell_area_um2,17253.5
caelum_dcf,core_area_um2,58932.7
caelum_dcf,die_area_um2,61106.2
caelum_dcf,excepted_endpoints,4758
caelum_dcf,exceptions,20
caelum_dcf,hold_slack_ns,0.004532
caelum_dcf,max_delays_ns,15.889
caelum_dcf,period_ns,0.889
caelum_dcf,power_mw,106.499
caelum_dcf,setup_slack_ns,0.004025
caelum_dcf,synth_cells,109697
caelum_dcf,timed_endpoints,78752
caelum_dcf,wire_length_um,1.06725e+06
