name,figure,value
gypsum_pnt,bench_slot_cycles,106239
gypsum_pnt,cell_area_um2,20573.1
gypsum_pnt,core_area_um2,67184.6
gypsum_pnt,die_area_um2,70002.7
gypsum_pnt,excepted_endpoints,3188
gypsum_pnt,exceptions,19
gypsum_pnt,hold_slack_ns,0.003539
gypsum_pnt,max_delays_ns,19
gypsum_pnt,period_ns,1
gypsum_pnt,power_mw,81.9576
gypsum_pnt,setup_slack_ns,0.005607
gypsum_pnt,synth_cells,131164
gypsum_pnt,timed_endpoints,116107
gypsum_pnt,wire_length_um,909344
gypsum_pnt_eco1,bench_slot_cycles,106239
gypsum_pnt_eco1,cell_area_um2,20592.7
gypsum_pnt_eco1,core_area_um2,67184.6
gypsum_pnt_eco1,die_area_um2,70002.7
gypsum_pnt_eco1,excepted_endpoints,3196
gypsum_pnt_eco1,exceptions,19
gypsum_pnt_eco1,hold_slack_ns,0.003197
gypsum_pnt_eco1,max_delays_ns,19
gypsum_pnt_eco1,period_ns,1
gypsum_pnt_eco1,power_mw,81.9997
gypsum_pnt_eco1,setup_slack_ns,0.00561
gypsum_pnt_eco1,synth_cells,130739
gypsum_pnt_eco1,timed_endpoints,116171
gypsum_pnt_eco1,wire_length_um,919189
gypsum_pnt_eco2,bench_slot_cycles,106239
gypsum_pnt_eco2,cell_area_um2,20593.6
gypsum_pnt_eco2,core_area_um2,67184.6
gypsum_pnt_eco2,die_area_um2,70002.7
gypsum_pnt_eco2,excepted_endpoints,3196
gypsum_pnt_eco2,exceptions,19
gypsum_pnt_eco2,hold_slack_ns,0.002659
gypsum_pnt_eco2,max_delays_ns,19
gypsum_pnt_eco2,period_ns,1
gypsum_pnt_eco2,power_mw,82.0066
gypsum_pnt_eco2,setup_slack_ns,0.00561
gypsum_pnt_eco2,synth_cells,131096
gypsum_pnt_eco2,timed_endpoints,116203
gypsum_pnt_eco2,wire_length_um,922561
