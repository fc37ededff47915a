name,figure,value
bfd_chip,bench_line_cycles,2050
bfd_chip,bench_virus_end_ns,884540
bfd_chip,bench_virus_start_ns,311088
bfd_chip,cell_area_um2,1.75975e+06
bfd_chip,core_area_um2,7.06385e+06
bfd_chip,die_area_um2,1.13502e+07
bfd_chip,excepted_endpoints,2024
bfd_chip,exceptions,29
bfd_chip,hold_slack_ns,0.040767
bfd_chip,max_delays_ns,8.333
bfd_chip,period_ns,8.333
bfd_chip,power_mw,149.468
bfd_chip,setup_slack_ns,-0.51794
bfd_chip,synth_cells,70152
bfd_chip,timed_endpoints,121208
bfd_chip,wire_length_um,6.98295e+06
