source constraints/clocks_func.sdc

# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/ocv.sdc

source /opt/signoff/sdc.tcl
source constraints/bus.sdc
source constraints/memory.sdc
source constraints/register.sdc
source constraints/core_pins.sdc
