# Views mode

# Read the constraints of one mode (VIEW_MODE) without their input driving cell,
# since write_timing_model would count the clock port's driver into every arc
rename set_driving_cell mode_driving_cell
proc set_driving_cell {args} {}
source constraints/$::env(VIEW_MODE).sdc
rename set_driving_cell {}
rename mode_driving_cell set_driving_cell
