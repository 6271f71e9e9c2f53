name,figure,value
djembe_ha,bench_alloc_per_cycle,1
djembe_ha,bench_cycles,3592
djembe_ha,bench_port_gbps,25.6
djembe_ha,bench_slice_beats_per_cycle,0.75
djembe_ha,cell_area_um2,10734
djembe_ha,core_area_um2,232220
djembe_ha,die_area_um2,234401
djembe_ha,excepted_endpoints,474
djembe_ha,exceptions,18
djembe_ha,hold_slack_ns,-0.025129
djembe_ha,max_delays_ns,11.25
djembe_ha,period_ns,1.25
djembe_ha,power_mw,289.79
djembe_ha,setup_slack_ns,-0.100507
djembe_ha,synth_cells,21817
djembe_ha,timed_endpoints,34615
djembe_ha,wire_length_um,2.07582e+06
ha_slice,bench_alloc_per_cycle,1
ha_slice,bench_cycles,3592
ha_slice,bench_port_gbps,25.6
ha_slice,bench_slice_beats_per_cycle,0.75
ha_slice,cell_area_um2,6492.42
ha_slice,core_area_um2,11105.1
ha_slice,die_area_um2,11618.2
ha_slice,excepted_endpoints,0
ha_slice,exceptions,2
ha_slice,hold_slack_ns,0.004993
ha_slice,period_ns,1.25
ha_slice,power_mw,33.443
ha_slice,setup_slack_ns,0.009561
ha_slice,synth_cells,30294
ha_slice,timed_endpoints,34588
ha_slice,wire_length_um,384625
ha_slice_revb,bench_alloc_per_cycle,1
ha_slice_revb,bench_cycles,3592
ha_slice_revb,bench_port_gbps,25.6
ha_slice_revb,bench_slice_beats_per_cycle,0.75
ha_slice_revb,cell_area_um2,6799.62
ha_slice_revb,core_area_um2,11105.1
ha_slice_revb,die_area_um2,11618.2
ha_slice_revb,excepted_endpoints,0
ha_slice_revb,exceptions,2
ha_slice_revb,hold_slack_ns,0.00203
ha_slice_revb,period_ns,1.25
ha_slice_revb,power_mw,33.5052
ha_slice_revb,setup_slack_ns,0.005932
ha_slice_revb,synth_cells,30294
ha_slice_revb,timed_endpoints,34588
ha_slice_revb,wire_length_um,386149
