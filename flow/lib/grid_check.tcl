# every supply shape and pin must hang together before placement builds on the grid
check_power_grid -net VDD
check_power_grid -net VSS
