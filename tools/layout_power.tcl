# WORKLOAD POWER
# laypnr replays the ports of the workload run through the netlist and prices its power in
# placement and repair. The setting ends with the session, so each stage sources this file again.
set_power_test -input_vcd $power_activity -scope $power_activity_scope

# One percent of power is worth one percent of area, which also has placement draw each clock's
# registers together, and slack beyond the target is given back for power.
set_opt_config -area_per_power 1 -spend_slack 1
