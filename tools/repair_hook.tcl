# Settings of laypnr's repair on global routes and in the ECO stage: high effort, and area spent more freely on the
# last misses, since the core has room (set_opt_config is laypnr's; other tools run the stages without this hook).
set_opt_config -effort high -area_per_period 20 -close_reachable 1
