# Report of the placed design in FLOW_RESULTS, picture into FLOW_OUT

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_RESULTS)/3_place.odb
source constraints/func.sdc
source flow/layer_rc.tcl
estimate_parasitics -placement

# Slack
puts "== function mode, slow corner, placement parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Named paths, each the worst one that matches
proc worst_path {title args} {
  puts "== $title"
  if {[catch {report_checks -path_delay max -fields {fanout cap slew} -digits 3 {*}$args} message]} {
    puts "no path: $message"
  }
}
set bank [get_cells -quiet u_state_bank.*]
set core [get_cells -quiet u_mq_core.*]
set state_macros [get_cells -quiet -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist" *]
set bank_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_state_bank.* [get_full_name $cell]] && ![string match RM_* [get_property $cell ref_name]]} {
    lappend bank_registers $cell
  }
}
worst_path "pair loop: bank output registers through the MQ core" -from $bank_registers \
  -through [get_pins -quiet -of_objects $core]
worst_path "pair loop: into the MQ core's registers" -to [get_pins -quiet -of_objects $core -filter "direction == input"]
worst_path "macro read: state macros to the bank output registers" -from $state_macros
worst_path "macro read: any macro" -from [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
worst_path "worst path" -group_path_count 1

# Cell count and area
set count 0
set area 0.0
set buffers 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]]} {
    continue
  }
  incr count
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr flops
  }
}
puts [format "== cells: %d standard cells (%d buffers, %d scan flops), %.0f um2" $count $buffers $flops $area]
report_design_area

# Picture
save_image -resolution 2.0 $::env(FLOW_OUT)/place.png
puts "picture: $::env(FLOW_OUT)/place.png"
