source constraints/clocks_shift.sdc

# scan shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/ocv.sdc

source /opt/signoff/sdc.tcl
source constraints/scan.sdc
source constraints/shift_ports.sdc
