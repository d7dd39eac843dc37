name,figure,value
tfm_chip,bench_ascan_cycles,66
tfm_chip,bench_virus_end_ns,146432
tfm_chip,bench_virus_start_ns,83732
tfm_chip,cell_area_um2,1.18109e+06
tfm_chip,core_area_um2,9.00396e+06
tfm_chip,die_area_um2,1.38384e+07
tfm_chip,excepted_endpoints,704
tfm_chip,exceptions,30
tfm_chip,hold_slack_ns,0.031974
tfm_chip,max_delays_ns,23
tfm_chip,period_ns,10
tfm_chip,power_mw,174.823
tfm_chip,setup_slack_ns,0.085382
tfm_chip,synth_cells,38255
tfm_chip,timed_endpoints,82405
tfm_chip,wire_length_um,5.11393e+06
