# Report: setup slack into each register behind a useful-skew delay cell of the narrow outline's last
# ECO (eco_skew_*, flow/eco_skew.tcl), with and without the cell's delay, at the slow corner
# with the routed parasitics beside CHECK_ODB and constraints/func.sdc with its derates. "Without" is
# the slack less the cell's shift of the clock, with nothing else changed, so it is an estimate. Run
# from the repository root:
#
#   CHECK_ODB=build/flow_narrow/results/ihp-sg13g2/upwell_grd/base/6_final.odb \
#     openroad -no_splash -exit -threads 4 scripts/skew_cells_report.tcl
#
# It judges nothing: it is no check, and it fails only where it cannot run.
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "skew_cells_report: no database in CHECK_ODB"
  exit 1
}
if {![file exists [file rootname $::env(CHECK_ODB)].spef]} {
  puts "skew_cells_report: no parasitics beside $::env(CHECK_ODB)"
  exit 1
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set config [open flow/config.mk]; regexp -line {^SRAM_MACROS\s*=\s*(.+)$} [read $config] -> memories; close $config
foreach m $memories { read_liberty $pdk/sg13g2_sram/lib/${m}_slow_1p08V_125C.lib }
set odb $::env(CHECK_ODB)
read_db $odb
read_spef [file rootname $odb].spef
set ::clock_tree_built 1
source constraints/func.sdc
report_worst_slack -max
set items {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco_skew_* [$inst getName]]} continue
  set name [$inst getName]
  set net [[$inst findITerm X] getNet]
  set clk ""
  foreach p [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $p direction] eq "input"} { set clk $p }
  }
  lappend items [list $name [[$inst getMaster] getName] $clk]
}
set needed 0; set spare 0
foreach item $items {
  lassign $item name master clk
  set shift [expr {[get_property $clk arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  set cell [get_cells -of_objects $clk]
  set rname [get_full_name $cell]
  set d [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set in 1e9
  foreach p [find_timing_paths -path_delay max -to $d -group_path_count 1] { set in [expr {min($in, [get_property $p slack])}] }
  set out 1e9
  foreach p [find_timing_paths -path_delay max -from $cell -group_path_count 1] { set out [expr {min($out, [get_property $p slack])}] }
  set without [expr {$in - $shift}]
  if {$without < 0} { incr needed } else { incr spare }
  puts [format "%-22s %-20s shift %.3f  setup in %.3f (without %.3f)  out %.3f  %s" $name $master $shift $in $without $out $rname]
}
puts "delay cells: [llength $items], needed for setup at the slow corner: $needed, not needed: $spare"
