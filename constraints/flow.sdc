# Function mode for the place-and-route flow, with scan_en and scan_mode left free so that the shift
# paths between scan flops are timed and get hold repair

source constraints/func_common.sdc
