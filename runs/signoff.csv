name,figure,value
bfd_chip,bench_line_cycles,2050
bfd_chip,bench_virus_end_ns,829928
bfd_chip,bench_virus_start_ns,92640
bfd_chip,cell_area_um2,1.61521e+06
bfd_chip,core_area_um2,7.06385e+06
bfd_chip,die_area_um2,1.13502e+07
bfd_chip,excepted_endpoints,1184
bfd_chip,exceptions,29
bfd_chip,hold_slack_ns,0.002367
bfd_chip,max_delays_ns,8.333
bfd_chip,period_ns,8.333
bfd_chip,power_mw,142.137
bfd_chip,setup_slack_ns,0
bfd_chip,synth_cells,66094
bfd_chip,timed_endpoints,112238
bfd_chip,wire_length_um,6.45226e+06
