# Clock insertion delay and skew of a database after the tree (CHECK_ODB), run from the repository root

set clocks {clk_core clk_reg}
set corners {slow fast}
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

if {![info exists ::env(CLOCK_CORNER)]} {
  if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL: no database in CHECK_ODB"
    puts "clock_tree_report: FAIL"
    exit 1
  }

  # Limits in ns, which can be overridden for a test of the script
  set max_insertion 2.7
  if {[info exists ::env(CLOCK_MAX_INSERTION)]} {
    set max_insertion $::env(CLOCK_MAX_INSERTION)
  }
  set max_skew 0.6
  if {[info exists ::env(CLOCK_MAX_SKEW)]} {
    set max_skew $::env(CLOCK_MAX_SKEW)
  }
  foreach limit [list $max_insertion $max_skew] {
    if {![string is double -strict $limit] || $limit <= 0} {
      puts "FAIL: limit $limit is not a positive number of ns"
      puts "clock_tree_report: FAIL"
      exit 1
    }
  }

  # Each corner gets a session of its own. With several corners loaded, the latency of a generated
  # or forwarded clock mixes them.
  foreach corner $corners {
    puts "== $corner corner"
    set ::env(CLOCK_CORNER) $corner
    set status [catch {exec timeout 1200 openroad -no_splash -exit -threads 2 [info script] 2>@1} output]
    puts $output
    if {$status} {
      fail "the $corner corner session failed"
    }
    foreach line [split $output "\n"] {
      if {![string match "figure *" $line]} {
        continue
      }
      if {![regexp {^figure (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> clock sinks earliest mean latest]
          || ![string is double -strict $earliest] || ![string is double -strict $mean] || ![string is double -strict $latest]} {
        fail "unreadable line in the $corner session: $line"
        continue
      }
      set figures($clock,$corner) [list $sinks $earliest $mean $latest]
    }
  }

  # Table, then the limits
  puts ""
  puts [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
  set misses {}
  foreach corner $corners {
    foreach clock $clocks {
      if {![info exists figures($clock,$corner)]} {
        lappend misses "no figures for $clock at the $corner corner"
        continue
      }
      lassign $figures($clock,$corner) sinks earliest mean latest
      set skew [expr {$latest - $earliest}]
      puts [format "%-10s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $sinks $earliest $mean $latest $skew]
      if {$sinks == 0} {
        lappend misses "$clock reaches no sink at the $corner corner"
      }
      if {$latest > $max_insertion} {
        lappend misses [format "%s insertion delay %.3f ns at the %s corner is over %.3f ns" $clock $latest $corner $max_insertion]
      }
      if {$skew > $max_skew} {
        lappend misses [format "%s skew %.3f ns at the %s corner is over %.3f ns" $clock $skew $corner $max_skew]
      }
    }
  }
  foreach corner $corners {
    if {[info exists figures(clk_core,$corner)] && [info exists figures(clk_reg,$corner)]} {
      set offset [expr {[lindex $figures(clk_reg,$corner) 2] - [lindex $figures(clk_core,$corner) 2]}]
      puts [format "clk_reg mean minus clk_core mean at the %s corner: %.3f ns" $corner $offset]
    }
  }
  puts [format "limits: insertion delay %.3f ns, skew %.3f ns" $max_insertion $max_skew]
  foreach message $misses {
    fail $message
  }

  if {[llength $failures]} {
    puts "clock_tree_report: [llength $failures] failures"
    puts "clock_tree_report: FAIL"
    exit 1
  }
  puts "clock_tree_report: PASS"
  exit 0
}

set corner $::env(CLOCK_CORNER)

# Liberty of the corner. The kit has its fast standard cells at -40 C and its fast SRAMs at -55 C,
# and the flow pairs them the same way.
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  puts "FAIL: no corner $corner"
  exit 1
}
lassign [dict get $views $corner] cell_view memory_view
set config [open flow/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^SRAM_MACROS\s*=\s*(.+)$} $settings -> memories]} {
  puts "FAIL: flow/config.mk names no SRAM_MACROS"
  exit 1
}
set libraries [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$cell_view.lib]
foreach memory $memories {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_view.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "no Liberty $library"
  }
}
if {[llength $failures]} {
  exit 1
}
foreach library $libraries {
  read_liberty $library
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: no database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [sta::find_liberty_cell $master] eq "NULL"} {
    fail "macro [$inst getName] ($master) has no Liberty at the $corner corner"
  }
}

# Routed parasitics when the flow wrote them beside the database
set spef [file rootname $::env(CHECK_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "parasitics from $spef"
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Port budgets and propagation follow the tree only when this is set before the constraints are read
set ::clock_tree_built 1
source constraints/func.sdc

# Take off the 5% derate before measuring, because it is a margin of the timing checks and no part of the tree
unset_timing_derate

# Sinks are the clock pins of registers and macros. Clock gates are part of the tree, and the
# registers behind them count.
set sinks [all_registers -clock_pins]
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}

# Buffers and inverters between a clock net and its port, through clock gates, or -1 where the
# path meets any other cell
proc buffers_above {net} {
  global buffers_of_net kind_of_master
  set name [$net getName]
  if {[info exists buffers_of_net($name)]} {
    return $buffers_of_net($name)
  }
  set count -1
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]]} {
    set count 0
  } elseif {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![info exists kind_of_master($master)]} {
      set kind_of_master($master) other
      set cell [get_lib_cells -quiet */$master]
      if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set kind_of_master($master) buffer
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        set kind_of_master($master) gate
      }
    }
    set input "NULL"
    if {$kind_of_master($master) eq "buffer"} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
    } elseif {$kind_of_master($master) eq "gate"} {
      set input [$inst findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set above [buffers_above [$input getNet]]
      if {$above >= 0} {
        set count [expr {$above + ($kind_of_master($master) eq "buffer")}]
      }
    }
  }
  set buffers_of_net($name) $count
  return $count
}

# Late arrival of the rising edge at each sink, in ns
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "no clock $clock in constraints/func.sdc"
  } elseif {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is an ideal clock"
  }
  set arrivals($clock) {}
  set unbuffered($clock) 0
  set untraced($clock) 0
}
foreach pin $sinks {
  set reaching [get_property $pin clocks]
  if {[llength $reaching] == 0} {
    continue
  }
  set name [get_full_name $pin]
  if {[llength $reaching] > 1} {
    fail "$name is reached by [llength $reaching] clocks"
    continue
  }
  set clock [get_name $reaching]
  if {![info exists arrivals($clock)]} {
    fail "$name is on clock $clock"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
    fail "$name has no arrival ($arrival)"
    continue
  }
  lappend arrivals($clock) [list $arrival $name]
  set buffers [buffers_above [[sta::sta_to_db_pin $pin] getNet]]
  if {$buffers < 0} {
    incr untraced($clock)
  } elseif {$buffers == 0} {
    incr unbuffered($clock)
  }
}

# Figures for the table, and the sinks at either end
foreach clock $clocks {
  set count [llength $arrivals($clock)]
  if {$count == 0} {
    fail "$clock reaches no register or macro"
    continue
  }
  if {$untraced($clock)} {
    fail "$clock reaches $untraced($clock) sinks through a cell that is no buffer, inverter or clock gate"
  }
  if {$unbuffered($clock)} {
    fail "$clock reaches $unbuffered($clock) of $count sinks without a buffer, so no tree is built"
  }
  set ordered [lsort -real -index 0 $arrivals($clock)]
  set total 0.0
  foreach entry $ordered {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $ordered 0] earliest first
  lassign [lindex $ordered end] latest last
  puts [format "%s earliest %.3f ns at %s" $clock $earliest $first]
  puts [format "%s latest %.3f ns at %s" $clock $latest $last]
  puts [format "figure %s %d %.4f %.4f %.4f" $clock $count $earliest [expr {$total / $count}] $latest]
}

if {[llength $failures]} {
  exit 1
}
