name,figure,value
rigel_acq,bench_lost_samples,0
rigel_acq,bench_notice_latency_cycles,18
rigel_acq,bench_packer_notice_latency_cycles,8
rigel_acq,bench_samples_per_cycle,3.4779
rigel_acq,cell_area_um2,2.70637e+06
rigel_acq,core_area_um2,6.72909e+06
rigel_acq,die_area_um2,6.87268e+06
rigel_acq,excepted_endpoints,62512
rigel_acq,exceptions,11
rigel_acq,hold_slack_ns,0.039769
rigel_acq,max_delays_ns,8
rigel_acq,multicycles,3
rigel_acq,period_ns,8.695
rigel_acq,power_mw,139.851
rigel_acq,setup_slack_ns,0.099267
rigel_acq,synth_cells,183046
rigel_acq,timed_endpoints,137790
rigel_acq,wire_length_um,8.97386e+06
