name,figure,value
honeybee,bench_bitwrite_ops_per_kcycle,250
honeybee,bench_cycles,29259
honeybee,bench_vault_ops_per_kcycle,500
honeybee,cell_area_um2,18079.9
honeybee,core_area_um2,329313
honeybee,die_area_um2,332180
honeybee,hold_slack_ns,0.008064
honeybee,period_ns,1
honeybee,power_mw,196.18
honeybee,setup_slack_ns,0.004694
honeybee,synth_cells,47994
honeybee,wire_length_um,3.00643e+06
vault,bench_bitwrite_ops_per_kcycle,250
vault,bench_cycles,29259
vault,bench_vault_ops_per_kcycle,500
vault,cell_area_um2,9831.83
vault,core_area_um2,22863.8
vault,die_area_um2,23561.3
vault,excepted_endpoints,352
vault,exceptions,12
vault,hold_slack_ns,0.003554
vault,max_delays_ns,1
vault,period_ns,1
vault,power_mw,13.104
vault,setup_slack_ns,0.031102
vault,synth_cells,41508
vault,timed_endpoints,69644
vault,wire_length_um,380677
