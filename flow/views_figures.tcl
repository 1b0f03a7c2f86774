# Setup, hold and clock-to-output at the stream and register ports, at one corner, of the routed database
# (openroad, VIEWS_DB) or of its timing model (sta, VIEWS_MODEL)

set corner $::env(VIEWS_CORNER)

# Ports of the netlist
set file [open $::env(VIEWS_NETLIST)]
set ports {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);$} $line -> direction range port]} {
    lappend ports [list $direction [string trim $range] $port]
  } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $file

if {[info exists ::env(VIEWS_DB)]} {
  foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
  }
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
  set source block
} else {
  read_liberty $::env(VIEWS_MODEL)
  set cell [get_name [lindex [get_lib_cells */*] 0]]
  set wrapper $::env(VIEWS_WRAPPER)
  set file [open $wrapper w]
  puts $file "module views_wrapper ([join [lmap entry $ports {lindex $entry 2}] {, }]);"
  set connections {}
  foreach entry $ports {
    lassign $entry direction range port
    puts $file "  $direction $range $port;"
    lappend connections ".$port\($port\)"
  }
  puts $file "  $cell block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design views_wrapper
  set source model
}

# Ports against the clock edge at the clock port, with no budget, uncertainty or driving cell. The
# derates and the output load are those of the mode.
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 -waveform {0.0 10.0} [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set ::sta_crpr_enabled 1

set groups {s_axis clk_core m_axis clk_core s_axil clk_reg}
foreach {group clock} $groups {
  set_input_delay 0.0 -clock $clock [get_ports -quiet "${group}_*" -filter "direction == input"]
  set_output_delay 0.0 -clock $clock [get_ports -quiet "${group}_*" -filter "direction == output"]
}

# Worst of each group: the setup and hold times that an input needs around the capture edge, and the
# latest and earliest arrival at an output after the launch edge. Every register behind these ports
# is on a rising edge.
foreach {group clock} $groups {
  set period [get_property [get_clocks $clock] period]
  set worst {}
  set untimed {}
  foreach port [get_ports ${group}_*] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
      if {![llength $ends]} {
        lappend untimed $name
        break
      }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      switch $direction,$delay {
        input,max {
          set figure setup
          set value [expr {$period - $slack}]
        }
        input,min {
          set figure hold
          set value [expr {-$slack}]
        }
        output,max {
          set figure latest
          set value $arrival
        }
        output,min {
          set figure earliest
          set value [expr {-$arrival}]
        }
      }
      if {![dict exists $worst $figure] || $value > [lindex [dict get $worst $figure] 0]} {
        dict set worst $figure [list $value $name]
      }
    }
  }
  if {[dict size $worst] != 4} {
    puts "ERROR: the $group ports have no timed input or output in the $source at the $corner corner"
    exit 1
  }
  if {[llength $untimed]} {
    puts "untimed $source $corner $group [join [lsort -dictionary -unique $untimed]]"
  }
  set line "figure $source $corner $group"
  foreach figure {setup hold latest earliest} {
    lassign [dict get $worst $figure] value name
    if {$figure eq "earliest"} {
      set value [expr {-$value}]
    }
    append line [format " %.3f %s" $value $name]
  }
  puts $line
}
