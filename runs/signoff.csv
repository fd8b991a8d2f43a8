name,figure,value
beira_voq,bench_conflict_stall_pct,0.08
beira_voq,bench_cycles,8089
beira_voq,bench_egress_rate_pct,99.474
beira_voq,bench_grant_latency_max_cycles,5
beira_voq,bench_ingress_rate_pct,99.92
beira_voq,cell_area_um2,12518
beira_voq,core_area_um2,80579.6
beira_voq,die_area_um2,80859.7
beira_voq,excepted_endpoints,8
beira_voq,exceptions,6
beira_voq,hold_slack_ns,0.009543
beira_voq,max_delays_ns,10.889
beira_voq,period_ns,0.889
beira_voq,power_mw,110.876
beira_voq,setup_slack_ns,0.073043
beira_voq,synth_cells,53221
beira_voq,timed_endpoints,86260
beira_voq,wire_length_um,1.55465e+06
