name,figure,value
fpe,bench_row_cycles,76
fpe,bench_solve_cycles,39343
fpe,cell_area_um2,1.19284e+06
fpe,core_area_um2,3.24874e+06
fpe,die_area_um2,3.30461e+06
fpe,excepted_endpoints,38
fpe,exceptions,19
fpe,hold_slack_ns,0.073615
fpe,max_delays_ns,35.422
fpe,period_ns,8.474
fpe,power_mw,101.885
fpe,setup_slack_ns,0.044026
fpe,synth_cells,60229
fpe,timed_endpoints,28717
fpe,wire_length_um,6.58658e+06
