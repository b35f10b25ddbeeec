name,figure,value
cholesky_precoder,bench_tone_symbol_cycles,32
cholesky_precoder,cell_area_um2,16101.3
cholesky_precoder,core_area_um2,65435
cholesky_precoder,die_area_um2,66575.8
cholesky_precoder,excepted_endpoints,292
cholesky_precoder,exceptions,15
cholesky_precoder,hold_slack_ns,0.006422
cholesky_precoder,max_delays_ns,15.5
cholesky_precoder,period_ns,1
cholesky_precoder,power_mw,82.8095
cholesky_precoder,setup_slack_ns,0.003516
cholesky_precoder,synth_cells,102522
cholesky_precoder,timed_endpoints,55238
cholesky_precoder,wire_length_um,726825
