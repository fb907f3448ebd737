name,figure,value
awg,bench_dac_codes_per_cycle,1
awg,bench_strobe_to_dac_cycles,20
awg,bench_strobe_to_dac_spread,0
awg,cell_area_um2,483752
awg,core_area_um2,2.16904e+06
awg,die_area_um2,2.23983e+06
awg,excepted_endpoints,7570
awg,exceptions,8
awg,hold_slack_ns,0.13735
awg,max_delays_ns,20
awg,period_ns,8.68
awg,power_mw,28.2996
awg,setup_slack_ns,1.63989
awg,synth_cells,22976
awg,timed_endpoints,23938
awg,wire_length_um,1.95432e+06
awg_144,bench_dac_codes_per_cycle,1
awg_144,bench_strobe_to_dac_cycles,20
awg_144,bench_strobe_to_dac_spread,0
awg_144,cell_area_um2,482817
awg_144,core_area_um2,2.16904e+06
awg_144,die_area_um2,2.23983e+06
awg_144,excepted_endpoints,15132
awg_144,exceptions,11
awg_144,hold_slack_ns,0.01084
awg_144,max_delays_ns,20
awg_144,period_ns,6.944
awg_144,power_mw,35.3228
awg_144,setup_slack_ns,0.127688
awg_144,synth_cells,22987
awg_144,timed_endpoints,39644
awg_144,wire_length_um,1.9327e+06
awg_144_stall,bench_dac_codes_per_cycle,1
awg_144_stall,bench_strobe_to_dac_cycles,20
awg_144_stall,bench_strobe_to_dac_spread,0
awg_144_stall,cell_area_um2,483019
awg_144_stall,core_area_um2,2.16904e+06
awg_144_stall,die_area_um2,2.23983e+06
awg_144_stall,excepted_endpoints,15154
awg_144_stall,exceptions,13
awg_144_stall,hold_slack_ns,0.131578
awg_144_stall,max_delays_ns,44
awg_144_stall,period_ns,6.944
awg_144_stall,power_mw,35.4652
awg_144_stall,setup_slack_ns,0.09974
awg_144_stall,synth_cells,23069
awg_144_stall,timed_endpoints,39660
awg_144_stall,wire_length_um,1.9754e+06
awg_deep,bench_dac_codes_per_cycle,1
awg_deep,bench_strobe_to_dac_cycles,20
awg_deep,bench_strobe_to_dac_spread,0
awg_deep,cell_area_um2,508188
awg_deep,core_area_um2,2.65882e+06
awg_deep,die_area_um2,2.73713e+06
awg_deep,excepted_endpoints,15424
awg_deep,exceptions,11
awg_deep,hold_slack_ns,0.122726
awg_deep,max_delays_ns,20
awg_deep,period_ns,8.68
awg_deep,power_mw,25.4933
awg_deep,setup_slack_ns,1.05649
awg_deep,synth_cells,23246
awg_deep,timed_endpoints,40269
awg_deep,wire_length_um,2.04207e+06
awg_deep_stall,bench_dac_codes_per_cycle,1
awg_deep_stall,bench_strobe_to_dac_cycles,20
awg_deep_stall,bench_strobe_to_dac_spread,0
awg_deep_stall,cell_area_um2,510550
awg_deep_stall,core_area_um2,2.65882e+06
awg_deep_stall,die_area_um2,2.73713e+06
awg_deep_stall,excepted_endpoints,15446
awg_deep_stall,exceptions,13
awg_deep_stall,hold_slack_ns,0.140868
awg_deep_stall,max_delays_ns,44
awg_deep_stall,period_ns,8.68
awg_deep_stall,power_mw,25.0544
awg_deep_stall,setup_slack_ns,0.948654
awg_deep_stall,synth_cells,23382
awg_deep_stall,timed_endpoints,40285
awg_deep_stall,wire_length_um,2.05237e+06
awg_eco,bench_dac_codes_per_cycle,1
awg_eco,bench_strobe_to_dac_cycles,20
awg_eco,bench_strobe_to_dac_spread,0
awg_eco,cell_area_um2,483995
awg_eco,core_area_um2,2.16904e+06
awg_eco,die_area_um2,2.23983e+06
awg_eco,excepted_endpoints,7570
awg_eco,exceptions,8
awg_eco,hold_slack_ns,0.137369
awg_eco,max_delays_ns,20
awg_eco,period_ns,8.68
awg_eco,power_mw,28.2589
awg_eco,setup_slack_ns,1.63984
awg_eco,synth_cells,22975
awg_eco,timed_endpoints,23938
awg_eco,wire_length_um,1.9553e+06
awg_lp,bench_dac_codes_per_cycle,1
awg_lp,bench_strobe_to_dac_cycles,20
awg_lp,bench_strobe_to_dac_spread,0
awg_lp,cell_area_um2,492564
awg_lp,core_area_um2,2.16904e+06
awg_lp,die_area_um2,2.23983e+06
awg_lp,excepted_endpoints,7656
awg_lp,exceptions,8
awg_lp,hold_slack_ns,0.127323
awg_lp,max_delays_ns,20
awg_lp,period_ns,8.68
awg_lp,power_mw,24.0119
awg_lp,setup_slack_ns,1.37372
awg_lp,synth_cells,23081
awg_lp,timed_endpoints,24120
awg_lp,wire_length_um,2.01145e+06
awg_lp_eco,bench_dac_codes_per_cycle,1
awg_lp_eco,bench_strobe_to_dac_cycles,20
awg_lp_eco,bench_strobe_to_dac_spread,0
awg_lp_eco,cell_area_um2,492564
awg_lp_eco,core_area_um2,2.16904e+06
awg_lp_eco,die_area_um2,2.23983e+06
awg_lp_eco,excepted_endpoints,15324
awg_lp_eco,exceptions,11
awg_lp_eco,hold_slack_ns,-0.093751
awg_lp_eco,max_delays_ns,20
awg_lp_eco,period_ns,8.68
awg_lp_eco,power_mw,24.0495
awg_lp_eco,setup_slack_ns,1.21819
awg_lp_eco,synth_cells,23094
awg_lp_eco,timed_endpoints,39986
awg_lp_eco,wire_length_um,2.03247e+06
awg_lp_scan,bench_dac_codes_per_cycle,1
awg_lp_scan,bench_strobe_to_dac_cycles,20
awg_lp_scan,bench_strobe_to_dac_spread,0
awg_lp_scan,cell_area_um2,492564
awg_lp_scan,core_area_um2,2.16904e+06
awg_lp_scan,die_area_um2,2.23983e+06
awg_lp_scan,excepted_endpoints,15324
awg_lp_scan,exceptions,11
awg_lp_scan,hold_slack_ns,0.074243
awg_lp_scan,max_delays_ns,20
awg_lp_scan,period_ns,8.68
awg_lp_scan,power_mw,24.0498
awg_lp_scan,setup_slack_ns,1.2113
awg_lp_scan,synth_cells,23094
awg_lp_scan,timed_endpoints,39986
awg_lp_scan,wire_length_um,2.03351e+06
awg_lp_stall,bench_dac_codes_per_cycle,1
awg_lp_stall,bench_strobe_to_dac_cycles,20
awg_lp_stall,bench_strobe_to_dac_spread,0
awg_lp_stall,cell_area_um2,506956
awg_lp_stall,core_area_um2,2.16904e+06
awg_lp_stall,die_area_um2,2.23983e+06
awg_lp_stall,excepted_endpoints,15342
awg_lp_stall,exceptions,13
awg_lp_stall,hold_slack_ns,0.124846
awg_lp_stall,max_delays_ns,44
awg_lp_stall,period_ns,8.68
awg_lp_stall,power_mw,24.2006
awg_lp_stall,setup_slack_ns,1.69812
awg_lp_stall,synth_cells,23187
awg_lp_stall,timed_endpoints,40016
awg_lp_stall,wire_length_um,2.02168e+06
awg_m4,bench_dac_codes_per_cycle,1
awg_m4,bench_strobe_to_dac_cycles,17
awg_m4,bench_strobe_to_dac_spread,0
awg_m4,cell_area_um2,428872
awg_m4,core_area_um2,1.69146e+06
awg_m4,die_area_um2,1.75403e+06
awg_m4,excepted_endpoints,13676
awg_m4,exceptions,11
awg_m4,hold_slack_ns,0.011005
awg_m4,max_delays_ns,20
awg_m4,period_ns,8.68
awg_m4,power_mw,19.3051
awg_m4,setup_slack_ns,1.79552
awg_m4,synth_cells,18681
awg_m4,timed_endpoints,35446
awg_m4,wire_length_um,1.61568e+06
awg_m4_stall,bench_dac_codes_per_cycle,1
awg_m4_stall,bench_strobe_to_dac_cycles,17
awg_m4_stall,bench_strobe_to_dac_spread,0
awg_m4_stall,cell_area_um2,425629
awg_m4_stall,core_area_um2,1.69146e+06
awg_m4_stall,die_area_um2,1.75403e+06
awg_m4_stall,excepted_endpoints,13698
awg_m4_stall,exceptions,13
awg_m4_stall,hold_slack_ns,0.13935
awg_m4_stall,max_delays_ns,44
awg_m4_stall,period_ns,8.68
awg_m4_stall,power_mw,19.2386
awg_m4_stall,setup_slack_ns,1.62142
awg_m4_stall,synth_cells,18769
awg_m4_stall,timed_endpoints,35462
awg_m4_stall,wire_length_um,1.59848e+06
