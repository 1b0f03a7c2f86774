# Setup sizing, design-rule repair and hold ECO on the routed design, in the session of detailed routing
#
# The repairs before detailed routing judge wires by estimate. This step extracts the routed wires,
# resizes cells for setup and repairs slew against the extraction, and routes and extracts again
# before the drive buffers and the hold repair, which are routed in a second round. It runs in the
# router's own session, as the antenna repair does: read back from the database, the routed design of
# commit 5e28e47 stopped the router with DRT-1010 on pin stubs, and with those nets cleared it gave
# 620,000 violations.
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/legalize.tcl
set congestion_report $::env(REPORTS_DIR)/congestion_eco.rpt

eco_extract 5_2_eco_before
eco_report "routed, extracted"

# Setup by sizing and pin swaps only. Buffering is left to the repair after global
# routing: new nets have no wires until they are routed, so a repair here sees them without wire
# load (EST-0027), and on the route of commit 7a48069 a fanout buffer that it inserted came out at
# 1.3 ns once routed, which took setup from -0.82 to -1.24 ns. Sizing keeps every net and changes
# only the resized cells' pins, whose nets are routed again below. On the route of commit b264213
# the last setup misses were buf_1 drivers of 100 fF routes from the state macros.
eco_record
repair_timing -setup -setup_margin $::env(UPWELL_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose

# Slew, capacitance and fanout against the extraction. The repair after global routing left one
# macro address input of b1 at 0.673 ns against 0.595 ns on the route of commit 5d243bf, driven
# by a nand3_1 about 330 um away, where the estimate had read it within the 20% margin. The repair
# keeps the same 20% margin here: its fanout buffers are judged before their nets have wires, and on
# the route of commit 0f9092d one of them came out at 303.8 fF against 300 fF once routed.
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_check_types -max_slew -max_capacitance

# Route and extract the sized design before the drive buffers and hold repair judge it. Without
# this round they saw every net of a resized cell by the global route's estimate, since the sizing
# had cleared its wire.
eco_route $::all_args $congestion_report
eco_extract 5_2_eco_sized
eco_report "sized, routed, extracted"

# Hold buffers that a setup miss carries and hold no longer needs (flow/eco_hold_excess.tcl), buffers
# beside drivers that sizing can't help, slew, capacitance and fanout against this extraction, then
# hold. The first round's repair judged its own fanout buffers before their nets had wires, and on the
# route of commit 02f98c1 one of them drove 300.2 fF against 300 fF at sign-off.
eco_record
source $::eco_dir/eco_hold_excess.tcl
eco_hold_excess
eco_drive_buffers
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(UPWELL_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose

# Route, then antennas as the stock loop repairs them
eco_route $::all_args $congestion_report
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}

# Timing after the ECO, extracted again
eco_extract 5_2_eco_after
eco_report "after the ECO, extracted"
