name,figure,value
beira_voq,bench_conflict_stall_pct,0.14
beira_voq,bench_cycles,8079
beira_voq,bench_egress_rate_pct,99.88
beira_voq,bench_grant_latency_max_cycles,5
beira_voq,bench_ingress_rate_pct,99.86
beira_voq,cell_area_um2,12141.1
beira_voq,core_area_um2,80579.6
beira_voq,die_area_um2,80859.7
beira_voq,excepted_endpoints,8
beira_voq,exceptions,6
beira_voq,hold_slack_ns,0.009275
beira_voq,max_delays_ns,10.889
beira_voq,period_ns,0.889
beira_voq,power_mw,109.24
beira_voq,setup_slack_ns,0.051465
beira_voq,synth_cells,53368
beira_voq,timed_endpoints,86516
beira_voq,wire_length_um,1.43728e+06
beira_voq_metal_fix1,bench_conflict_stall_pct,0.08
beira_voq_metal_fix1,bench_cycles,8103
beira_voq_metal_fix1,bench_egress_rate_pct,99.679
beira_voq_metal_fix1,bench_grant_latency_max_cycles,5
beira_voq_metal_fix1,bench_ingress_rate_pct,99.92
beira_voq_metal_fix1,cell_area_um2,12182.6
beira_voq_metal_fix1,core_area_um2,80579.6
beira_voq_metal_fix1,die_area_um2,80859.7
beira_voq_metal_fix1,excepted_endpoints,8
beira_voq_metal_fix1,exceptions,6
beira_voq_metal_fix1,hold_slack_ns,0.006917
beira_voq_metal_fix1,max_delays_ns,10.889
beira_voq_metal_fix1,period_ns,0.889
beira_voq_metal_fix1,power_mw,108.774
beira_voq_metal_fix1,setup_slack_ns,0.043732
beira_voq_metal_fix1,synth_cells,52888
beira_voq_metal_fix1,timed_endpoints,86508
beira_voq_metal_fix1,wire_length_um,1.44072e+06
beira_voq_revb,bench_conflict_stall_pct,0.14
beira_voq_revb,bench_cycles,8079
beira_voq_revb,bench_egress_rate_pct,99.88
beira_voq_revb,bench_grant_latency_max_cycles,5
beira_voq_revb,bench_ingress_rate_pct,99.86
beira_voq_revb,cell_area_um2,12141.1
beira_voq_revb,core_area_um2,80579.6
beira_voq_revb,die_area_um2,80859.7
beira_voq_revb,excepted_endpoints,8
beira_voq_revb,exceptions,6
beira_voq_revb,hold_slack_ns,0.009275
beira_voq_revb,max_delays_ns,10.889
beira_voq_revb,period_ns,0.889
beira_voq_revb,power_mw,109.244
beira_voq_revb,setup_slack_ns,0.019871
beira_voq_revb,synth_cells,53368
beira_voq_revb,timed_endpoints,86516
beira_voq_revb,wire_length_um,1.43798e+06
beira_voq_revb_metal_fix1,bench_conflict_stall_pct,0.08
beira_voq_revb_metal_fix1,bench_cycles,8103
beira_voq_revb_metal_fix1,bench_egress_rate_pct,99.679
beira_voq_revb_metal_fix1,bench_grant_latency_max_cycles,5
beira_voq_revb_metal_fix1,bench_ingress_rate_pct,99.92
beira_voq_revb_metal_fix1,cell_area_um2,12182.6
beira_voq_revb_metal_fix1,core_area_um2,80579.6
beira_voq_revb_metal_fix1,die_area_um2,80859.7
beira_voq_revb_metal_fix1,excepted_endpoints,8
beira_voq_revb_metal_fix1,exceptions,6
beira_voq_revb_metal_fix1,hold_slack_ns,0.006917
beira_voq_revb_metal_fix1,max_delays_ns,10.889
beira_voq_revb_metal_fix1,period_ns,0.889
beira_voq_revb_metal_fix1,power_mw,108.776
beira_voq_revb_metal_fix1,setup_slack_ns,0.020921
beira_voq_revb_metal_fix1,synth_cells,52888
beira_voq_revb_metal_fix1,timed_endpoints,86508
beira_voq_revb_metal_fix1,wire_length_um,1.44119e+06
