name,figure,value
amravati_tex,bench_fill_probes_per_cycle,0.7354
amravati_tex,bench_iso_cycles_per_footprint,2
amravati_tex,bench_quad_corner_lines_in_flight,16
amravati_tex,bench_seam_probes_per_cycle,1
amravati_tex,bench_stride2_diagonal_lines_in_flight,8
amravati_tex,bench_stride2_x_lines_in_flight,8
amravati_tex,bench_stride4_x_lines_in_flight,8
amravati_tex,bench_stride4_y_lines_in_flight,8
amravati_tex,bench_workload_from_ns,1591.5
amravati_tex,bench_workload_to_ns,5415.5
amravati_tex,cell_area_um2,9402.53
amravati_tex,core_area_um2,16058.8
amravati_tex,die_area_um2,25250
amravati_tex,excepted_endpoints,24
amravati_tex,exceptions,11
amravati_tex,hold_slack_ns,0.010577
amravati_tex,max_delays_ns,13
amravati_tex,period_ns,1
amravati_tex,power_mw,63.4096
amravati_tex,setup_slack_ns,0.047096
amravati_tex,synth_cells,51090
amravati_tex,timed_endpoints,49796
amravati_tex,wire_length_um,327178
amravati_tex_1g1,bench_fill_probes_per_cycle,0.7354
amravati_tex_1g1,bench_iso_cycles_per_footprint,2
amravati_tex_1g1,bench_quad_corner_lines_in_flight,16
amravati_tex_1g1,bench_seam_probes_per_cycle,1
amravati_tex_1g1,bench_stride2_diagonal_lines_in_flight,8
amravati_tex_1g1,bench_stride2_x_lines_in_flight,8
amravati_tex_1g1,bench_stride4_x_lines_in_flight,8
amravati_tex_1g1,bench_stride4_y_lines_in_flight,8
amravati_tex_1g1,bench_workload_from_ns,1448.3
amravati_tex_1g1,bench_workload_to_ns,4928.1
amravati_tex_1g1,cell_area_um2,9510.15
amravati_tex_1g1,core_area_um2,16058.8
amravati_tex_1g1,die_area_um2,25250
amravati_tex_1g1,excepted_endpoints,24
amravati_tex_1g1,exceptions,11
amravati_tex_1g1,hold_slack_ns,0.009992
amravati_tex_1g1,max_delays_ns,12.727
amravati_tex_1g1,period_ns,0.909
amravati_tex_1g1,power_mw,69.764
amravati_tex_1g1,setup_slack_ns,0.03275
amravati_tex_1g1,synth_cells,51800
amravati_tex_1g1,timed_endpoints,49796
amravati_tex_1g1,wire_length_um,326705
amravati_tex_1g1_minlod,bench_fill_probes_per_cycle,0.7354
amravati_tex_1g1_minlod,bench_iso_cycles_per_footprint,2
amravati_tex_1g1_minlod,bench_quad_corner_lines_in_flight,16
amravati_tex_1g1_minlod,bench_seam_probes_per_cycle,1
amravati_tex_1g1_minlod,bench_stride2_diagonal_lines_in_flight,8
amravati_tex_1g1_minlod,bench_stride2_x_lines_in_flight,8
amravati_tex_1g1_minlod,bench_stride4_x_lines_in_flight,8
amravati_tex_1g1_minlod,bench_stride4_y_lines_in_flight,8
amravati_tex_1g1_minlod,bench_workload_from_ns,1448.3
amravati_tex_1g1_minlod,bench_workload_to_ns,4928.1
amravati_tex_1g1_minlod,cell_area_um2,9522.88
amravati_tex_1g1_minlod,core_area_um2,16058.8
amravati_tex_1g1_minlod,die_area_um2,25250
amravati_tex_1g1_minlod,excepted_endpoints,24
amravati_tex_1g1_minlod,exceptions,11
amravati_tex_1g1_minlod,hold_slack_ns,0.010629
amravati_tex_1g1_minlod,max_delays_ns,12.727
amravati_tex_1g1_minlod,period_ns,0.909
amravati_tex_1g1_minlod,power_mw,69.7667
amravati_tex_1g1_minlod,setup_slack_ns,0.03275
amravati_tex_1g1_minlod,synth_cells,52139
amravati_tex_1g1_minlod,timed_endpoints,49828
amravati_tex_1g1_minlod,wire_length_um,327495
amravati_tex_32kb,bench_fill_probes_per_cycle,0.7541
amravati_tex_32kb,bench_iso_cycles_per_footprint,2
amravati_tex_32kb,bench_quad_corner_lines_in_flight,16
amravati_tex_32kb,bench_reuse_probes_per_cycle,1
amravati_tex_32kb,bench_reuse_row_probes_per_cycle,0.188
amravati_tex_32kb,bench_seam_probes_per_cycle,1
amravati_tex_32kb,bench_stride2_diagonal_lines_in_flight,8
amravati_tex_32kb,bench_stride2_x_lines_in_flight,8
amravati_tex_32kb,bench_stride4_x_lines_in_flight,8
amravati_tex_32kb,bench_stride4_y_lines_in_flight,8
amravati_tex_32kb,bench_workload_from_ns,1571.5
amravati_tex_32kb,bench_workload_to_ns,5395.5
amravati_tex_32kb,cell_area_um2,11301.4
amravati_tex_32kb,core_area_um2,37682.9
amravati_tex_32kb,die_area_um2,38543.5
amravati_tex_32kb,excepted_endpoints,24
amravati_tex_32kb,exceptions,11
amravati_tex_32kb,hold_slack_ns,0.010778
amravati_tex_32kb,max_delays_ns,13
amravati_tex_32kb,period_ns,1
amravati_tex_32kb,power_mw,97.0487
amravati_tex_32kb,setup_slack_ns,0.039487
amravati_tex_32kb,synth_cells,59371
amravati_tex_32kb,timed_endpoints,63796
amravati_tex_32kb,wire_length_um,493868
amravati_tex_compact,bench_fill_probes_per_cycle,0.7354
amravati_tex_compact,bench_iso_cycles_per_footprint,2
amravati_tex_compact,bench_quad_corner_lines_in_flight,16
amravati_tex_compact,bench_seam_probes_per_cycle,1
amravati_tex_compact,bench_stride2_diagonal_lines_in_flight,8
amravati_tex_compact,bench_stride2_x_lines_in_flight,8
amravati_tex_compact,bench_stride4_x_lines_in_flight,8
amravati_tex_compact,bench_stride4_y_lines_in_flight,8
amravati_tex_compact,bench_workload_from_ns,1591.5
amravati_tex_compact,bench_workload_to_ns,5415.5
amravati_tex_compact,cell_area_um2,9487.22
amravati_tex_compact,core_area_um2,14280
amravati_tex_compact,die_area_um2,22997.6
amravati_tex_compact,excepted_endpoints,24
amravati_tex_compact,exceptions,11
amravati_tex_compact,hold_slack_ns,0.010262
amravati_tex_compact,max_delays_ns,13
amravati_tex_compact,period_ns,1
amravati_tex_compact,power_mw,63.3545
amravati_tex_compact,setup_slack_ns,0.038268
amravati_tex_compact,synth_cells,51093
amravati_tex_compact,timed_endpoints,49828
amravati_tex_compact,wire_length_um,317168
amravati_tex_compact_idle,bench_fill_probes_per_cycle,0.7354
amravati_tex_compact_idle,bench_iso_cycles_per_footprint,2
amravati_tex_compact_idle,bench_quad_corner_lines_in_flight,16
amravati_tex_compact_idle,bench_seam_probes_per_cycle,1
amravati_tex_compact_idle,bench_stride2_diagonal_lines_in_flight,8
amravati_tex_compact_idle,bench_stride2_x_lines_in_flight,8
amravati_tex_compact_idle,bench_stride4_x_lines_in_flight,8
amravati_tex_compact_idle,bench_stride4_y_lines_in_flight,8
amravati_tex_compact_idle,bench_workload_from_ns,1591.5
amravati_tex_compact_idle,bench_workload_to_ns,5415.5
amravati_tex_compact_idle,cell_area_um2,9487.22
amravati_tex_compact_idle,core_area_um2,14280
amravati_tex_compact_idle,die_area_um2,22997.6
amravati_tex_compact_idle,excepted_endpoints,24
amravati_tex_compact_idle,exceptions,11
amravati_tex_compact_idle,hold_slack_ns,0.008759
amravati_tex_compact_idle,max_delays_ns,13
amravati_tex_compact_idle,period_ns,1
amravati_tex_compact_idle,power_mw,63.3579
amravati_tex_compact_idle,setup_slack_ns,0.038268
amravati_tex_compact_idle,synth_cells,51169
amravati_tex_compact_idle,timed_endpoints,49832
amravati_tex_compact_idle,wire_length_um,317708
amravati_tex_minlod,bench_fill_probes_per_cycle,0.7354
amravati_tex_minlod,bench_iso_cycles_per_footprint,2
amravati_tex_minlod,bench_quad_corner_lines_in_flight,16
amravati_tex_minlod,bench_seam_probes_per_cycle,1
amravati_tex_minlod,bench_stride2_diagonal_lines_in_flight,8
amravati_tex_minlod,bench_stride2_x_lines_in_flight,8
amravati_tex_minlod,bench_stride4_x_lines_in_flight,8
amravati_tex_minlod,bench_stride4_y_lines_in_flight,8
amravati_tex_minlod,bench_workload_from_ns,1591.5
amravati_tex_minlod,bench_workload_to_ns,5415.5
amravati_tex_minlod,cell_area_um2,9415.15
amravati_tex_minlod,core_area_um2,16058.8
amravati_tex_minlod,die_area_um2,25250
amravati_tex_minlod,excepted_endpoints,24
amravati_tex_minlod,exceptions,11
amravati_tex_minlod,hold_slack_ns,0.010198
amravati_tex_minlod,max_delays_ns,13
amravati_tex_minlod,period_ns,1
amravati_tex_minlod,power_mw,63.4117
amravati_tex_minlod,setup_slack_ns,0.047086
amravati_tex_minlod,synth_cells,51431
amravati_tex_minlod,timed_endpoints,49828
amravati_tex_minlod,wire_length_um,328188
