name,figure,value
vc1_vlc,bench_mb_cycles,197
vc1_vlc,cell_area_um2,10586.4
vc1_vlc,core_area_um2,26379.5
vc1_vlc,die_area_um2,27810.2
vc1_vlc,excepted_endpoints,180
vc1_vlc,exceptions,11
vc1_vlc,hold_slack_ns,0.003776
vc1_vlc,max_delays_ns,0.888889
vc1_vlc,period_ns,0.888889
vc1_vlc,power_mw,74.964
vc1_vlc,setup_slack_ns,0.045045
vc1_vlc,synth_cells,66270
vc1_vlc,timed_endpoints,78366
vc1_vlc,wire_length_um,502641
vc1_vlc_a1,bench_mb_cycles,196
vc1_vlc_a1,cell_area_um2,10437.7
vc1_vlc_a1,core_area_um2,26379.5
vc1_vlc_a1,die_area_um2,27810.2
vc1_vlc_a1,excepted_endpoints,180
vc1_vlc_a1,exceptions,11
vc1_vlc_a1,hold_slack_ns,0.001657
vc1_vlc_a1,max_delays_ns,0.888889
vc1_vlc_a1,period_ns,0.888889
vc1_vlc_a1,power_mw,74.2514
vc1_vlc_a1,setup_slack_ns,0.027173
vc1_vlc_a1,synth_cells,66672
vc1_vlc_a1,timed_endpoints,78378
vc1_vlc_a1,wire_length_um,482279
