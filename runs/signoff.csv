name,figure,value
bfd_chip,bench_line_cycles,2050
bfd_chip,bench_virus_end_ns,338420
bfd_chip,bench_virus_start_ns,65334
bfd_chip,cell_area_um2,1.64601e+06
bfd_chip,core_area_um2,7.06385e+06
bfd_chip,die_area_um2,1.13502e+07
bfd_chip,excepted_endpoints,1176
bfd_chip,exceptions,29
bfd_chip,hold_slack_ns,0.00854
bfd_chip,max_delays_ns,8.333
bfd_chip,period_ns,8.333
bfd_chip,power_mw,123.573
bfd_chip,setup_slack_ns,-0.31772
bfd_chip,synth_cells,60052
bfd_chip,timed_endpoints,108270
bfd_chip,wire_length_um,5.72074e+06
