name,figure,value
enid_che,bench_estimate_rate_msps,4.669
enid_che,cell_area_um2,1.01403e+06
enid_che,core_area_um2,5.07615e+06
enid_che,die_area_um2,5.17545e+06
enid_che,excepted_endpoints,4
enid_che,exceptions,8
enid_che,hold_slack_ns,0.115787
enid_che,max_delays_ns,9.7
enid_che,period_ns,9.708
enid_che,power_mw,26.293
enid_che,setup_slack_ns,1.72421
enid_che,synth_cells,52264
enid_che,timed_endpoints,34306
enid_che,wire_length_um,4.86374e+06
