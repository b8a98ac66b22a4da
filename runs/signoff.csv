name,figure,value
gbx_port,bench_cycles,25797
gbx_port,cell_area_um2,2275.5
gbx_port,core_area_um2,3319.88
gbx_port,die_area_um2,3380.8
gbx_port,excepted_endpoints,482
gbx_port,exceptions,18
gbx_port,hold_slack_ns,0.01305
gbx_port,max_delays_ns,0.8
gbx_port,period_ns,1
gbx_port,power_mw,2.19828
gbx_port,setup_slack_ns,0.105823
gbx_port,synth_cells,8989
gbx_port,timed_endpoints,15565
gbx_port,wire_length_um,70295.1
gbx_port_fast,bench_cycles,30944
gbx_port_fast,cell_area_um2,2275.5
gbx_port_fast,core_area_um2,3319.88
gbx_port_fast,die_area_um2,3380.8
gbx_port_fast,excepted_endpoints,482
gbx_port_fast,exceptions,18
gbx_port_fast,hold_slack_ns,0.01305
gbx_port_fast,max_delays_ns,0.8
gbx_port_fast,period_ns,0.833
gbx_port_fast,power_mw,2.29315
gbx_port_fast,setup_slack_ns,0.005823
gbx_port_fast,synth_cells,8989
gbx_port_fast,timed_endpoints,15565
gbx_port_fast,wire_length_um,70295.1
gbx_top,bench_blocks_per_kcycle,3125
gbx_top,bench_cycles,162398
gbx_top,cell_area_um2,4838.81
gbx_top,core_area_um2,27960.6
gbx_top,die_area_um2,28079.1
gbx_top,excepted_endpoints,204
gbx_top,exceptions,12
gbx_top,hold_slack_ns,0.009932
gbx_top,max_delays_ns,0.8
gbx_top,period_ns,1
gbx_top,power_mw,91.1499
gbx_top,setup_slack_ns,0.091032
gbx_top,synth_cells,22663
gbx_top,timed_endpoints,27561
gbx_top,wire_length_um,418418
gbx_top_eco,bench_blocks_per_kcycle,3125
gbx_top_eco,bench_cycles,162398
gbx_top_eco,cell_area_um2,4862.98
gbx_top_eco,core_area_um2,27960.6
gbx_top_eco,die_area_um2,28079.1
gbx_top_eco,excepted_endpoints,204
gbx_top_eco,exceptions,12
gbx_top_eco,hold_slack_ns,0.009932
gbx_top_eco,max_delays_ns,0.8
gbx_top_eco,period_ns,1
gbx_top_eco,power_mw,91.1878
gbx_top_eco,setup_slack_ns,0.058695
gbx_top_eco,synth_cells,23236
gbx_top_eco,timed_endpoints,27585
gbx_top_eco,wire_length_um,428992
gbx_top_fast,bench_blocks_per_us,3125
gbx_top_fast,bench_cycles,164220
gbx_top_fast,cell_area_um2,5379.47
gbx_top_fast,core_area_um2,27960.6
gbx_top_fast,die_area_um2,28079.1
gbx_top_fast,excepted_endpoints,204
gbx_top_fast,exceptions,12
gbx_top_fast,hold_slack_ns,0.010211
gbx_top_fast,max_delays_ns,0.8
gbx_top_fast,period_ns,0.833
gbx_top_fast,power_mw,82.0152
gbx_top_fast,setup_slack_ns,0.043647
gbx_top_fast,synth_cells,24700
gbx_top_fast,timed_endpoints,30503
gbx_top_fast,wire_length_um,460209
gbx_top_lp,bench_blocks_per_kcycle,3125
gbx_top_lp,bench_cycles,162398
gbx_top_lp,cell_area_um2,5048.31
gbx_top_lp,core_area_um2,27960.6
gbx_top_lp,die_area_um2,28079.1
gbx_top_lp,excepted_endpoints,204
gbx_top_lp,exceptions,12
gbx_top_lp,hold_slack_ns,0.010132
gbx_top_lp,max_delays_ns,0.8
gbx_top_lp,period_ns,1
gbx_top_lp,power_mw,77.7418
gbx_top_lp,setup_slack_ns,0.129422
gbx_top_lp,synth_cells,23256
gbx_top_lp,timed_endpoints,27601
gbx_top_lp,wire_length_um,451312
gbx_top_meco,bench_blocks_per_kcycle,3125
gbx_top_meco,bench_cycles,162455
gbx_top_meco,cell_area_um2,5045.06
gbx_top_meco,core_area_um2,27960.6
gbx_top_meco,die_area_um2,28079.1
gbx_top_meco,excepted_endpoints,204
gbx_top_meco,exceptions,12
gbx_top_meco,hold_slack_ns,0.00969
gbx_top_meco,max_delays_ns,0.8
gbx_top_meco,period_ns,1
gbx_top_meco,power_mw,79.4662
gbx_top_meco,setup_slack_ns,0.079347
gbx_top_meco,synth_cells,23324
gbx_top_meco,timed_endpoints,28189
gbx_top_meco,wire_length_um,546672
