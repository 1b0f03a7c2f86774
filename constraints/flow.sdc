# Function mode for the place-and-route flow, with scan_en left free so that the shift paths between
# scan flops are timed and get hold repair

# scan_mode only selects the reset synchronizers' bypass and is static in both modes. Left free, it
# gives false paths from a clk_core input through the register domain's reset to the AXI4-Lite
# ready outputs, which the 20 ns register budgets can never meet. Shift mode's own constraints time
# the bypass with scan_mode at 1.
set_case_analysis 0 [get_ports scan_mode]

source constraints/func_common.sdc
