name,figure,value
kanpur_sf,bench_snoops_per_bus_clock,1
kanpur_sf,cell_area_um2,743911
kanpur_sf,core_area_um2,2.33173e+06
kanpur_sf,die_area_um2,5.3546e+06
kanpur_sf,excepted_endpoints,6802
kanpur_sf,exceptions,71
kanpur_sf,hold_slack_ns,0.045483
kanpur_sf,max_delays_ns,7.5
kanpur_sf,period_ns,7.5
kanpur_sf,power_mw,77.2179
kanpur_sf,setup_slack_ns,0.112223
kanpur_sf,synth_cells,31651
kanpur_sf,timed_endpoints,40957
kanpur_sf,wire_length_um,3.0696e+06
kanpur_sf_eco1,bench_snoops_per_bus_clock,1
kanpur_sf_eco1,cell_area_um2,742371
kanpur_sf_eco1,core_area_um2,2.33173e+06
kanpur_sf_eco1,die_area_um2,5.3546e+06
kanpur_sf_eco1,excepted_endpoints,6792
kanpur_sf_eco1,exceptions,69
kanpur_sf_eco1,hold_slack_ns,0.072125
kanpur_sf_eco1,max_delays_ns,7.5
kanpur_sf_eco1,period_ns,7.5
kanpur_sf_eco1,power_mw,76.877
kanpur_sf_eco1,setup_slack_ns,0.055477
kanpur_sf_eco1,synth_cells,31762
kanpur_sf_eco1,timed_endpoints,40930
kanpur_sf_eco1,wire_length_um,3.0924e+06
kanpur_sf_eco2,bench_snoops_per_bus_clock,1
kanpur_sf_eco2,cell_area_um2,767943
kanpur_sf_eco2,core_area_um2,2.33173e+06
kanpur_sf_eco2,die_area_um2,5.3546e+06
kanpur_sf_eco2,excepted_endpoints,6800
kanpur_sf_eco2,exceptions,69
kanpur_sf_eco2,hold_slack_ns,0.071861
kanpur_sf_eco2,max_delays_ns,7.5
kanpur_sf_eco2,period_ns,7.5
kanpur_sf_eco2,power_mw,78.1404
kanpur_sf_eco2,setup_slack_ns,0.066085
kanpur_sf_eco2,synth_cells,31679
kanpur_sf_eco2,timed_endpoints,40936
kanpur_sf_eco2,wire_length_um,3.12784e+06
kanpur_sf_spares,bench_snoops_per_bus_clock,1
kanpur_sf_spares,cell_area_um2,767943
kanpur_sf_spares,core_area_um2,2.33173e+06
kanpur_sf_spares,die_area_um2,5.3546e+06
kanpur_sf_spares,excepted_endpoints,6792
kanpur_sf_spares,exceptions,69
kanpur_sf_spares,hold_slack_ns,0.071861
kanpur_sf_spares,max_delays_ns,7.5
kanpur_sf_spares,period_ns,7.5
kanpur_sf_spares,power_mw,78.14
kanpur_sf_spares,setup_slack_ns,0.066085
kanpur_sf_spares,synth_cells,31762
kanpur_sf_spares,timed_endpoints,40930
kanpur_sf_spares,wire_length_um,3.12691e+06
