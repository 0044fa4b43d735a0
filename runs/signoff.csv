name,figure,value
wren_dce,bench_cycles_per_symbol,6
wren_dce,bench_latency_cycles,12
wren_dce,bench_recovery_symbols,4426
wren_dce,cell_area_um2,495695
wren_dce,core_area_um2,3.69955e+06
wren_dce,die_area_um2,3.81031e+06
wren_dce,die_aspect,1.5741
wren_dce,excepted_endpoints,2082
wren_dce,exceptions,16
wren_dce,hold_slack_ns,0.08922
wren_dce,latency_spread_cycles,0
wren_dce,max_delays_ns,13.3
wren_dce,multicycles,-1
wren_dce,period_ns,13.333
wren_dce,power_mw,101.178
wren_dce,setup_slack_ns,0.610628
wren_dce,synth_cells,41926
wren_dce,timed_endpoints,19201
wren_dce,wire_length_um,4.86418e+06
wren_dce_83mhz,bench_cycles_per_symbol,6
wren_dce_83mhz,bench_latency_cycles,12
wren_dce_83mhz,bench_recovery_symbols,3492
wren_dce_83mhz,cell_area_um2,509375
wren_dce_83mhz,core_area_um2,3.69955e+06
wren_dce_83mhz,die_area_um2,3.81031e+06
wren_dce_83mhz,die_aspect,1.5741
wren_dce_83mhz,excepted_endpoints,3050
wren_dce_83mhz,exceptions,16
wren_dce_83mhz,hold_slack_ns,0.117611
wren_dce_83mhz,latency_spread_cycles,0
wren_dce_83mhz,max_delays_ns,12
wren_dce_83mhz,multicycles,-1
wren_dce_83mhz,period_ns,12
wren_dce_83mhz,power_mw,116.513
wren_dce_83mhz,setup_slack_ns,0.441644
wren_dce_83mhz,synth_cells,43267
wren_dce_83mhz,timed_endpoints,20411
wren_dce_83mhz,wire_length_um,5.26197e+06
wren_dce_area,bench_cycles_per_symbol,6
wren_dce_area,bench_latency_cycles,12
wren_dce_area,bench_recovery_symbols,4426
wren_dce_area,cell_area_um2,432774
wren_dce_area,core_area_um2,3.24416e+06
wren_dce_area,die_area_um2,3.34771e+06
wren_dce_area,die_aspect,1.55751
wren_dce_area,excepted_endpoints,2082
wren_dce_area,exceptions,16
wren_dce_area,hold_slack_ns,0.079772
wren_dce_area,latency_spread_cycles,0
wren_dce_area,max_delays_ns,13.3
wren_dce_area,multicycles,-1
wren_dce_area,period_ns,13.333
wren_dce_area,power_mw,91.4854
wren_dce_area,setup_slack_ns,0.252788
wren_dce_area,synth_cells,39302
wren_dce_area,timed_endpoints,17776
wren_dce_area,wire_length_um,4.22196e+06
wren_dce_eco,bench_cycles_per_symbol,6
wren_dce_eco,bench_latency_cycles,12
wren_dce_eco,bench_recovery_symbols,4427
wren_dce_eco,cell_area_um2,495889
wren_dce_eco,core_area_um2,3.69955e+06
wren_dce_eco,die_area_um2,3.81031e+06
wren_dce_eco,die_aspect,1.5741
wren_dce_eco,eco_disturbance,32
wren_dce_eco,excepted_endpoints,2082
wren_dce_eco,exceptions,16
wren_dce_eco,hold_slack_ns,0.08922
wren_dce_eco,latency_spread_cycles,0
wren_dce_eco,max_delays_ns,13.3
wren_dce_eco,multicycles,-1
wren_dce_eco,period_ns,13.333
wren_dce_eco,power_mw,101.642
wren_dce_eco,setup_slack_ns,0.610628
wren_dce_eco,synth_cells,42018
wren_dce_eco,timed_endpoints,19201
wren_dce_eco,wire_length_um,4.86592e+06
wren_dce_eco_metal,bench_cycles_per_symbol,6
wren_dce_eco_metal,bench_latency_cycles,12
wren_dce_eco_metal,bench_recovery_symbols,4427
wren_dce_eco_metal,cell_area_um2,482862
wren_dce_eco_metal,core_area_um2,3.69955e+06
wren_dce_eco_metal,die_area_um2,3.81031e+06
wren_dce_eco_metal,die_aspect,1.5741
wren_dce_eco_metal,excepted_endpoints,2082
wren_dce_eco_metal,exceptions,16
wren_dce_eco_metal,hold_slack_ns,0.033566
wren_dce_eco_metal,latency_spread_cycles,0
wren_dce_eco_metal,max_delays_ns,13.3
wren_dce_eco_metal,multicycles,-1
wren_dce_eco_metal,period_ns,13.333
wren_dce_eco_metal,power_mw,98.9457
wren_dce_eco_metal,setup_slack_ns,0.212069
wren_dce_eco_metal,synth_cells,42018
wren_dce_eco_metal,timed_endpoints,19321
wren_dce_eco_metal,wire_length_um,4.68683e+06
wren_dce_lp,bench_cycles_per_symbol,6
wren_dce_lp,bench_latency_cycles,12
wren_dce_lp,bench_recovery_symbols,4426
wren_dce_lp,cell_area_um2,465899
wren_dce_lp,core_area_um2,3.69955e+06
wren_dce_lp,die_area_um2,3.81031e+06
wren_dce_lp,die_aspect,1.5741
wren_dce_lp,excepted_endpoints,2082
wren_dce_lp,exceptions,16
wren_dce_lp,hold_slack_ns,0.101654
wren_dce_lp,latency_spread_cycles,0
wren_dce_lp,max_delays_ns,13.3
wren_dce_lp,multicycles,-1
wren_dce_lp,period_ns,13.333
wren_dce_lp,power_mw,75.4008
wren_dce_lp,setup_slack_ns,0.296371
wren_dce_lp,synth_cells,41638
wren_dce_lp,timed_endpoints,19149
wren_dce_lp,wire_length_um,4.69358e+06
wren_dce_spares,bench_cycles_per_symbol,6
wren_dce_spares,bench_latency_cycles,12
wren_dce_spares,bench_recovery_symbols,4426
wren_dce_spares,cell_area_um2,482862
wren_dce_spares,core_area_um2,3.69955e+06
wren_dce_spares,die_area_um2,3.81031e+06
wren_dce_spares,die_aspect,1.5741
wren_dce_spares,excepted_endpoints,2082
wren_dce_spares,exceptions,16
wren_dce_spares,hold_slack_ns,0.033458
wren_dce_spares,latency_spread_cycles,0
wren_dce_spares,max_delays_ns,13.3
wren_dce_spares,multicycles,-1
wren_dce_spares,period_ns,13.333
wren_dce_spares,power_mw,98.4593
wren_dce_spares,setup_slack_ns,0.423025
wren_dce_spares,synth_cells,41926
wren_dce_spares,timed_endpoints,19321
wren_dce_spares,wire_length_um,4.6825e+06
wren_dce_sram2k,bench_cycles_per_symbol,6
wren_dce_sram2k,bench_latency_cycles,12
wren_dce_sram2k,bench_recovery_symbols,4426
wren_dce_sram2k,cell_area_um2,482811
wren_dce_sram2k,core_area_um2,3.46052e+06
wren_dce_sram2k,die_area_um2,3.58118e+06
wren_dce_sram2k,die_aspect,1.60016
wren_dce_sram2k,excepted_endpoints,2080
wren_dce_sram2k,exceptions,16
wren_dce_sram2k,hold_slack_ns,0.036935
wren_dce_sram2k,latency_spread_cycles,0
wren_dce_sram2k,max_delays_ns,13.3
wren_dce_sram2k,multicycles,-1
wren_dce_sram2k,period_ns,13.333
wren_dce_sram2k,power_mw,90.9994
wren_dce_sram2k,setup_slack_ns,0.552379
wren_dce_sram2k,synth_cells,42031
wren_dce_sram2k,timed_endpoints,19269
wren_dce_sram2k,wire_length_um,4.608e+06
