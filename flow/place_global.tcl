source flow/common.tcl
source flow/pins.tcl
load_checkpoint pdn

buffer_ports

# a first pass without pins, which then move next to their logic
global_placement -skip_io -density 0.60
constrain_pins
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 10

global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement
repair_design

check_supplies
check_constrained
write_checkpoint global
