# Repair settings of the 1.2 GHz bin. The repair at the default price of area stopped with ends still
# missing while over a third of the cell area was free ("further steps gained less than they cost"), so
# the bin prices period higher, closes the ends within reach where others miss, and runs more rounds.
set_opt_config -area_per_period 10 -close_reachable 1
set_effort high
