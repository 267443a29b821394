name,figure,value
enid_che,bench_estimate_rate_msps,4.669
enid_che,cell_area_um2,1.02016e+06
enid_che,core_area_um2,5.07615e+06
enid_che,die_area_um2,5.17545e+06
enid_che,excepted_endpoints,4
enid_che,exceptions,9
enid_che,hold_slack_ns,0.05436
enid_che,max_delays_ns,9.7
enid_che,period_ns,9.708
enid_che,power_mw,28.3007
enid_che,setup_slack_ns,1.49375
enid_che,synth_cells,52264
enid_che,timed_endpoints,34298
enid_che,wire_length_um,4.81418e+06
