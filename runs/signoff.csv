name,figure,value
band-base,bench_bins_per_cycle,8
band-base,bench_frames_end_ns,293106
band-base,bench_frames_start_ns,288538
band-base,bench_idle_end_ns,291677
band-base,bench_idle_start_ns,289009
band-base,bench_latency_cycles,14
band-base,cell_area_um2,4271.44
band-base,cell_power_mw,19.5741
band-base,core_area_um2,11267.4
band-base,die_area_um2,11759.6
band-base,excepted_endpoints,0
band-base,exceptions,4
band-base,hold_slack_ns,0.013779
band-base,period_ns,0.889
band-base,power_mw,41.1365
band-base,setup_slack_ns,0.001121
band-base,synth_cells,27354
band-base,timed_endpoints,13036
band-base,wire_length_um,138589
band-profile,bench_bins_per_cycle,8
band-profile,bench_frames_end_ns,293106
band-profile,bench_frames_start_ns,288538
band-profile,bench_idle_end_ns,291677
band-profile,bench_idle_start_ns,289009
band-profile,bench_latency_cycles,14
band-profile,cell_area_um2,4514.08
band-profile,cell_power_mw,19.5704
band-profile,core_area_um2,11267.4
band-profile,die_area_um2,11759.6
band-profile,excepted_endpoints,0
band-profile,exceptions,4
band-profile,hold_slack_ns,0.011183
band-profile,period_ns,0.889
band-profile,power_mw,41.1344
band-profile,setup_slack_ns,0.010236
band-profile,synth_cells,29229
band-profile,timed_endpoints,14622
band-profile,wire_length_um,141786
demb-base,bench_bins_per_cycle,8
demb-base,bench_frames_end_ns,293106
demb-base,bench_frames_start_ns,288538
demb-base,bench_idle_end_ns,291677
demb-base,bench_idle_start_ns,289009
demb-base,bench_latency_cycles,14
demb-base,cell_area_um2,979.878
demb-base,cell_power_mw,4.15865
demb-base,core_area_um2,70394.6
demb-base,die_area_um2,71593.6
demb-base,excepted_endpoints,348
demb-base,exceptions,16
demb-base,hold_slack_ns,0.004796
demb-base,max_delays_ns,10.889
demb-base,period_ns,0.889
demb-base,power_mw,192.222
demb-base,setup_slack_ns,0.011073
demb-base,synth_cells,5322
demb-base,timed_endpoints,6212
demb-base,wire_length_um,120736
demb-profile,bench_bins_per_cycle,8
demb-profile,bench_frames_end_ns,293106
demb-profile,bench_frames_start_ns,288538
demb-profile,bench_idle_end_ns,291677
demb-profile,bench_idle_start_ns,289009
demb-profile,bench_latency_cycles,14
demb-profile,cell_area_um2,971.232
demb-profile,cell_power_mw,4.05878
demb-profile,core_area_um2,70394.6
demb-profile,die_area_um2,71593.6
demb-profile,excepted_endpoints,348
demb-profile,exceptions,16
demb-profile,hold_slack_ns,0.004102
demb-profile,max_delays_ns,10.889
demb-profile,period_ns,0.889
demb-profile,power_mw,192.121
demb-profile,setup_slack_ns,0.019121
demb-profile,synth_cells,5373
demb-profile,timed_endpoints,6212
demb-profile,wire_length_um,119651
