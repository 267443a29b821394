name,figure,value
enid_che,bench_estimate_rate_msps,4.669
enid_che,cell_area_um2,1.0441e+06
enid_che,core_area_um2,5.07615e+06
enid_che,die_area_um2,5.17545e+06
enid_che,excepted_endpoints,4
enid_che,exceptions,7
enid_che,hold_slack_ns,0.091501
enid_che,max_delays_ns,9.7
enid_che,period_ns,9.708
enid_che,power_mw,22.585
enid_che,setup_slack_ns,2.25857
enid_che,synth_cells,49782
enid_che,timed_endpoints,44813
enid_che,wire_length_um,5.02737e+06
enid_che_133,bench_estimate_rate_msps,6.043
enid_che_133,cell_area_um2,1.0441e+06
enid_che_133,core_area_um2,5.07615e+06
enid_che_133,die_area_um2,5.17545e+06
enid_che_133,excepted_endpoints,4
enid_che_133,exceptions,7
enid_che_133,hold_slack_ns,0.091501
enid_che_133,max_delays_ns,7.5
enid_che_133,period_ns,7.5
enid_che_133,power_mw,29.2285
enid_che_133,setup_slack_ns,0.050573
enid_che_133,synth_cells,49782
enid_che_133,timed_endpoints,44813
enid_che_133,wire_length_um,5.02737e+06
