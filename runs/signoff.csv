name,figure,value
cfs_slice,bench_cycles,75010
cfs_slice,bench_readout_voxels_per_cycle,2
cfs_slice,bench_voxels_per_cycle,4
cfs_slice,cell_area_um2,391087
cfs_slice,core_area_um2,1.36184e+06
cfs_slice,die_area_um2,1.40294e+06
cfs_slice,excepted_endpoints,0
cfs_slice,exceptions,4
cfs_slice,hold_slack_ns,0.030012
cfs_slice,period_ns,8.7
cfs_slice,power_mw,18.2925
cfs_slice,setup_slack_ns,0.066693
cfs_slice,synth_cells,16529
cfs_slice,timed_endpoints,11438
cfs_slice,wire_length_um,1.20798e+06
