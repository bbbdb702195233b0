name,figure,value
woodlark_iob,bench_cycles,17550
woodlark_iob,bench_full_ring_release_cycles,8
woodlark_iob,bench_full_ring_release_reverse_cycles,167
woodlark_iob,bench_np_descriptors_held,16
woodlark_iob,bench_np_read_take_permille,400
woodlark_iob,bench_np_saturated_posted_permille,999
woodlark_iob,bench_power_end_ns,16531
woodlark_iob,bench_power_start_ns,14467
woodlark_iob,bench_sequential32_permille,400
woodlark_iob,bench_sustained_permille,992
woodlark_iob,bench_unaligned_permille,1000
woodlark_iob,bench_write_burst_txdat_permille,1000
woodlark_iob,cell_area_um2,23700.7
woodlark_iob,core_area_um2,70550.6
woodlark_iob,die_area_um2,71726.8
woodlark_iob,excepted_endpoints,9198
woodlark_iob,exceptions,9
woodlark_iob,hold_slack_ns,0.002942
woodlark_iob,max_delays_ns,1
woodlark_iob,period_ns,1
woodlark_iob,power_mw,166.847
woodlark_iob,setup_slack_ns,0.008658
woodlark_iob,synth_cells,155966
woodlark_iob,timed_endpoints,145818
woodlark_iob,wire_length_um,1.0675e+06
