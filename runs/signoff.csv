name,figure,value
flitrx,bench_cancel_latency,6
flitrx,bench_cycles_per_flit,4
flitrx,bench_slot_latency,4
flitrx,cell_area_um2,16193.7
flitrx,core_area_um2,93776.8
flitrx,die_area_um2,96606.5
flitrx,excepted_endpoints,212
flitrx,exceptions,18
flitrx,hold_slack_ns,-0.119291
flitrx,max_delays_ns,6
flitrx,period_ns,1
flitrx,power_mw,196.426
flitrx,setup_slack_ns,-1.23131
flitrx,synth_cells,82524
flitrx,timed_endpoints,67690
flitrx,wire_length_um,1.97067e+06
