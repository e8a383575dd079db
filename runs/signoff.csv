name,figure,value
illampu_bf,bench_first_beam_cycles,43
illampu_bf,bench_resume_cycles,756
illampu_bf,bench_snapshot_cycles,512
illampu_bf,bench_stream_end_ns,608333
illampu_bf,bench_stream_start_ns,501517
illampu_bf,bench_weight_write_cycles,501
illampu_bf,cell_area_um2,1.2517e+06
illampu_bf,core_area_um2,5.19654e+06
illampu_bf,die_area_um2,5.22249e+06
illampu_bf,excepted_endpoints,24284
illampu_bf,exceptions,51
illampu_bf,hold_slack_ns,0.121806
illampu_bf,max_delays_ns,98.07
illampu_bf,period_ns,8.68
illampu_bf,power_mw,154.051
illampu_bf,setup_slack_ns,0.352228
illampu_bf,synth_cells,97858
illampu_bf,timed_endpoints,142495
illampu_bf,wire_length_um,6.01735e+06
