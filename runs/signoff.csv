name,figure,value
pxm,bench_cycles,115966
pxm,bench_sustained_rate,3.6641
pxm,cell_area_um2,1.24357e+06
pxm,core_area_um2,8.76392e+06
pxm,die_area_um2,9.0774e+06
pxm,die_aspect,1.5
pxm,excepted_endpoints,1482
pxm,exceptions,22
pxm,hold_slack_ns,0.017978
pxm,max_delays_ns,36.4506
pxm,period_ns,9.434
pxm,power_mw,57.9148
pxm,setup_slack_ns,0.126457
pxm,synth_cells,43457
pxm,timed_endpoints,43802
pxm,wire_length_um,6.18847e+06
pxm_production,bench_cycles,115966
pxm_production,bench_sustained_rate,3.6641
pxm_production,cell_area_added_pct,1.18385
pxm_production,cell_area_um2,1.25829e+06
pxm_production,cells_moved_pct,0.383777
pxm_production,core_area_um2,8.76392e+06
pxm_production,die_area_um2,9.0774e+06
pxm_production,die_aspect,1.5
pxm_production,excepted_endpoints,1482
pxm_production,exceptions,22
pxm_production,hold_slack_ns,0.013864
pxm_production,max_delays_ns,36.4633
pxm_production,period_ns,9.434
pxm_production,power_mw,58.1919
pxm_production,setup_slack_ns,0.171984
pxm_production,synth_cells,43457
pxm_production,timed_endpoints,43802
pxm_production,wire_length_um,6.19747e+06
