name,figure,value
scd,bench_cycles,284845
scd,bench_px_per_cycle,4
scd,cell_area_um2,9121.69
scd,core_area_um2,36970.2
scd,die_area_um2,38698.4
scd,excepted_endpoints,1880
scd,exceptions,10
scd,hold_slack_ns,0.009718
scd,max_delays_ns,1
scd,period_ns,1
scd,power_mw,60.7115
scd,setup_slack_ns,0.069595
scd,synth_cells,65319
scd,timed_endpoints,45008
scd,wire_length_um,363329
scd_eco,bench_cycles,284845
scd_eco,bench_px_per_cycle,4
scd_eco,cell_area_um2,9126.09
scd_eco,core_area_um2,36970.2
scd_eco,die_area_um2,38698.4
scd_eco,excepted_endpoints,1880
scd_eco,exceptions,10
scd_eco,hold_slack_ns,0.012423
scd_eco,max_delays_ns,1
scd_eco,period_ns,1
scd_eco,power_mw,61.0715
scd_eco,setup_slack_ns,0.031089
scd_eco,synth_cells,65319
scd_eco,timed_endpoints,45008
scd_eco,wire_length_um,363455
