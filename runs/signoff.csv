name,figure,value
bicm-base,bench_frame_cycles,2025
bicm-base,bench_latency_cycles,10
bicm-base,cell_area_um2,7689.45
bicm-base,core_area_um2,21949.3
bicm-base,die_area_um2,23325.7
bicm-base,excepted_endpoints,344
bicm-base,exceptions,14
bicm-base,hold_slack_ns,0.009902
bicm-base,max_delays_ns,0.943
bicm-base,period_ns,0.943
bicm-base,power_mw,125.689
bicm-base,setup_slack_ns,0.032204
bicm-base,synth_cells,42151
bicm-base,timed_endpoints,39256
bicm-base,wire_length_um,434313
bicm-base-eco1,bench_frame_cycles,2025
bicm-base-eco1,bench_latency_cycles,10
bicm-base-eco1,cell_area_um2,7693.08
bicm-base-eco1,core_area_um2,21949.3
bicm-base-eco1,die_area_um2,23325.7
bicm-base-eco1,excepted_endpoints,344
bicm-base-eco1,exceptions,14
bicm-base-eco1,hold_slack_ns,0.009903
bicm-base-eco1,max_delays_ns,0.943
bicm-base-eco1,period_ns,0.943
bicm-base-eco1,power_mw,125.69
bicm-base-eco1,setup_slack_ns,0.032204
bicm-base-eco1,synth_cells,42400
bicm-base-eco1,timed_endpoints,39256
bicm-base-eco1,wire_length_um,434905
bicm-base-eco2,bench_frame_cycles,2025
bicm-base-eco2,bench_latency_cycles,10
bicm-base-eco2,cell_area_um2,7884.95
bicm-base-eco2,core_area_um2,21949.3
bicm-base-eco2,die_area_um2,23325.7
bicm-base-eco2,excepted_endpoints,344
bicm-base-eco2,exceptions,14
bicm-base-eco2,hold_slack_ns,0.009911
bicm-base-eco2,max_delays_ns,0.943
bicm-base-eco2,period_ns,0.943
bicm-base-eco2,power_mw,125.69
bicm-base-eco2,setup_slack_ns,0.032226
bicm-base-eco2,synth_cells,42400
bicm-base-eco2,timed_endpoints,39256
bicm-base-eco2,wire_length_um,435598
bicm-base-eco3,bench_frame_cycles,2025
bicm-base-eco3,bench_latency_cycles,10
bicm-base-eco3,cell_area_um2,7884.95
bicm-base-eco3,core_area_um2,21949.3
bicm-base-eco3,die_area_um2,23325.7
bicm-base-eco3,excepted_endpoints,344
bicm-base-eco3,exceptions,14
bicm-base-eco3,hold_slack_ns,0.007415
bicm-base-eco3,max_delays_ns,0.943
bicm-base-eco3,period_ns,0.943
bicm-base-eco3,power_mw,125.692
bicm-base-eco3,setup_slack_ns,0.032226
bicm-base-eco3,synth_cells,41885
bicm-base-eco3,timed_endpoints,39260
bicm-base-eco3,wire_length_um,435779
bicm-base-fast,bench_frame_cycles,2025
bicm-base-fast,bench_latency_cycles,10
bicm-base-fast,cell_area_um2,8061.11
bicm-base-fast,core_area_um2,21949.3
bicm-base-fast,die_area_um2,23325.7
bicm-base-fast,excepted_endpoints,344
bicm-base-fast,exceptions,14
bicm-base-fast,hold_slack_ns,0.002011
bicm-base-fast,max_delays_ns,0.833
bicm-base-fast,period_ns,0.833
bicm-base-fast,power_mw,59.3905
bicm-base-fast,setup_slack_ns,0.036047
bicm-base-fast,synth_cells,42570
bicm-base-fast,timed_endpoints,39310
bicm-base-fast,wire_length_um,433461
bicm-base-lp,bench_frame_cycles,2025
bicm-base-lp,bench_latency_cycles,10
bicm-base-lp,cell_area_um2,7955.08
bicm-base-lp,core_area_um2,21949.3
bicm-base-lp,die_area_um2,23325.7
bicm-base-lp,excepted_endpoints,344
bicm-base-lp,exceptions,14
bicm-base-lp,hold_slack_ns,0.008174
bicm-base-lp,max_delays_ns,0.943
bicm-base-lp,period_ns,0.943
bicm-base-lp,power_mw,57.9195
bicm-base-lp,setup_slack_ns,0.024725
bicm-base-lp,synth_cells,41890
bicm-base-lp,timed_endpoints,39310
bicm-base-lp,wire_length_um,440413
bicm-ph,bench_frame_cycles,2025
bicm-ph,bench_latency_cycles,10
bicm-ph,cell_area_um2,7878.45
bicm-ph,core_area_um2,21949.3
bicm-ph,die_area_um2,23325.7
bicm-ph,excepted_endpoints,344
bicm-ph,exceptions,14
bicm-ph,hold_slack_ns,0.005944
bicm-ph,max_delays_ns,0.943
bicm-ph,period_ns,0.943
bicm-ph,power_mw,126.848
bicm-ph,setup_slack_ns,0.019266
bicm-ph,synth_cells,43569
bicm-ph,timed_endpoints,39600
bicm-ph,wire_length_um,444712
bicm-ph-eco1,bench_frame_cycles,2025
bicm-ph-eco1,bench_latency_cycles,10
bicm-ph-eco1,cell_area_um2,7882.08
bicm-ph-eco1,core_area_um2,21949.3
bicm-ph-eco1,die_area_um2,23325.7
bicm-ph-eco1,excepted_endpoints,344
bicm-ph-eco1,exceptions,14
bicm-ph-eco1,hold_slack_ns,0.006552
bicm-ph-eco1,max_delays_ns,0.943
bicm-ph-eco1,period_ns,0.943
bicm-ph-eco1,power_mw,126.848
bicm-ph-eco1,setup_slack_ns,0.019266
bicm-ph-eco1,synth_cells,43235
bicm-ph-eco1,timed_endpoints,39600
bicm-ph-eco1,wire_length_um,445142
bicm-ph-eco2,bench_frame_cycles,2025
bicm-ph-eco2,bench_latency_cycles,10
bicm-ph-eco2,cell_area_um2,8101.36
bicm-ph-eco2,core_area_um2,21949.3
bicm-ph-eco2,die_area_um2,23325.7
bicm-ph-eco2,excepted_endpoints,344
bicm-ph-eco2,exceptions,14
bicm-ph-eco2,hold_slack_ns,0.006519
bicm-ph-eco2,max_delays_ns,0.943
bicm-ph-eco2,period_ns,0.943
bicm-ph-eco2,power_mw,126.849
bicm-ph-eco2,setup_slack_ns,0.019234
bicm-ph-eco2,synth_cells,43235
bicm-ph-eco2,timed_endpoints,39600
bicm-ph-eco2,wire_length_um,445925
bicm-ph-eco3,bench_frame_cycles,2025
bicm-ph-eco3,bench_latency_cycles,10
bicm-ph-eco3,cell_area_um2,8101.36
bicm-ph-eco3,core_area_um2,21949.3
bicm-ph-eco3,die_area_um2,23325.7
bicm-ph-eco3,excepted_endpoints,344
bicm-ph-eco3,exceptions,14
bicm-ph-eco3,hold_slack_ns,0.005027
bicm-ph-eco3,max_delays_ns,0.943
bicm-ph-eco3,period_ns,0.943
bicm-ph-eco3,power_mw,126.85
bicm-ph-eco3,setup_slack_ns,0.019234
bicm-ph-eco3,synth_cells,43871
bicm-ph-eco3,timed_endpoints,39604
bicm-ph-eco3,wire_length_um,446090
bicm-ph-fast,bench_frame_cycles,2025
bicm-ph-fast,bench_latency_cycles,10
bicm-ph-fast,cell_area_um2,8364.66
bicm-ph-fast,core_area_um2,21949.3
bicm-ph-fast,die_area_um2,23325.7
bicm-ph-fast,excepted_endpoints,344
bicm-ph-fast,exceptions,14
bicm-ph-fast,hold_slack_ns,0.00935
bicm-ph-fast,max_delays_ns,0.833
bicm-ph-fast,period_ns,0.833
bicm-ph-fast,power_mw,60.9304
bicm-ph-fast,setup_slack_ns,0.003567
bicm-ph-fast,synth_cells,44255
bicm-ph-fast,timed_endpoints,39654
bicm-ph-fast,wire_length_um,446674
bicm-ph-lp,bench_frame_cycles,2025
bicm-ph-lp,bench_latency_cycles,10
bicm-ph-lp,cell_area_um2,8132.99
bicm-ph-lp,core_area_um2,21949.3
bicm-ph-lp,die_area_um2,23325.7
bicm-ph-lp,excepted_endpoints,344
bicm-ph-lp,exceptions,14
bicm-ph-lp,hold_slack_ns,0.007871
bicm-ph-lp,max_delays_ns,0.943
bicm-ph-lp,period_ns,0.943
bicm-ph-lp,power_mw,58.3525
bicm-ph-lp,setup_slack_ns,0.029349
bicm-ph-lp,synth_cells,43215
bicm-ph-lp,timed_endpoints,39654
bicm-ph-lp,wire_length_um,440021
bicm-base-fix,bench_frame_cycles,2025
bicm-base-fix,bench_latency_cycles,10
bicm-base-fix,cell_area_um2,7861.68
bicm-base-fix,core_area_um2,21949.3
bicm-base-fix,die_area_um2,23325.7
bicm-base-fix,excepted_endpoints,348
bicm-base-fix,exceptions,14
bicm-base-fix,hold_slack_ns,0.009261
bicm-base-fix,max_delays_ns,0.943
bicm-base-fix,period_ns,0.943
bicm-base-fix,power_mw,57.2134
bicm-base-fix,setup_slack_ns,0.028565
bicm-base-fix,synth_cells,41966
bicm-base-fix,timed_endpoints,39334
bicm-base-fix,wire_length_um,433161
bicm-ph-fix,bench_frame_cycles,2025
bicm-ph-fix,bench_latency_cycles,10
bicm-ph-fix,cell_area_um2,8101.76
bicm-ph-fix,core_area_um2,21949.3
bicm-ph-fix,die_area_um2,23325.7
bicm-ph-fix,excepted_endpoints,348
bicm-ph-fix,exceptions,14
bicm-ph-fix,hold_slack_ns,0.007307
bicm-ph-fix,max_delays_ns,0.943
bicm-ph-fix,period_ns,0.943
bicm-ph-fix,power_mw,57.9029
bicm-ph-fix,setup_slack_ns,0.025664
bicm-ph-fix,synth_cells,43893
bicm-ph-fix,timed_endpoints,39678
bicm-ph-fix,wire_length_um,451025
