name,figure,value
enid_che,bench_estimate_rate_msps,4.669
enid_che,cell_area_um2,994142
enid_che,core_area_um2,5.07615e+06
enid_che,die_area_um2,5.17545e+06
enid_che,excepted_endpoints,4
enid_che,exceptions,8
enid_che,hold_slack_ns,0.107175
enid_che,max_delays_ns,9.7
enid_che,period_ns,9.708
enid_che,power_mw,19.4039
enid_che,setup_slack_ns,1.79482
enid_che,synth_cells,47266
enid_che,timed_endpoints,34856
enid_che,wire_length_um,4.60688e+06
