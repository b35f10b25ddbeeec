name,figure,value
cholesky_precoder,bench_status_lag_ns,43.87
cholesky_precoder,bench_tone_symbol_cycles,32
cholesky_precoder,cell_area_um2,16007.5
cholesky_precoder,core_area_um2,65785
cholesky_precoder,die_area_um2,66928.7
cholesky_precoder,excepted_endpoints,288
cholesky_precoder,exceptions,14
cholesky_precoder,hold_slack_ns,0.004207
cholesky_precoder,max_delays_ns,14.85
cholesky_precoder,period_ns,1
cholesky_precoder,power_mw,82.6534
cholesky_precoder,setup_slack_ns,-0.080097
cholesky_precoder,synth_cells,102297
cholesky_precoder,timed_endpoints,55222
cholesky_precoder,wire_length_um,714071
