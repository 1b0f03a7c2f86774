# Function mode

# Scan is off in function mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/func_common.sdc
