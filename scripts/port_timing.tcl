# Ports of a database after the tree (CHECK_ODB) against the neighbours' clocks, run from the repository root

set clocks {clk_core clk_reg}
set corners {slow fast}
set groups {input_stream output_stream register_port test_bus}
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

if {![info exists ::env(PORT_CORNER)]} {
  if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL: no database in CHECK_ODB"
    puts "port_timing: FAIL"
    exit 1
  }
  foreach name {constraints/neighbours.sdc constraints/boundary.sdc /opt/signoff/sdc.tcl} {
    if {![file exists $name]} {
      fail "no $name"
    }
  }
  if {[llength $failures]} {
    puts "port_timing: FAIL"
    exit 1
  }

  # Neighbours' tree depth at the slow corner in ns, which can be overridden for a test of the script
  set depth 2.7
  if {[info exists ::env(NEIGHBOUR_TREE_DEPTH)]} {
    set depth $::env(NEIGHBOUR_TREE_DEPTH)
  }
  if {![string is double -strict $depth] || $depth < 0} {
    puts "FAIL: tree depth $depth is not a number of ns"
    puts "port_timing: FAIL"
    exit 1
  }
  set ::env(NEIGHBOUR_TREE_DEPTH) $depth

  # One session per corner, slow first. The fast session scales the depth by our own mean arrival,
  # so it gets the slow corner's means.
  foreach corner $corners {
    if {$corner eq "fast"} {
      set slow_means {}
      foreach clock $clocks {
        if {[info exists means($clock,slow)]} {
          lappend slow_means $clock $means($clock,slow)
        }
      }
      if {[llength $slow_means] != 2 * [llength $clocks]} {
        fail "no mean arrival from the slow corner, so the fast corner is not run"
        continue
      }
      set ::env(PORT_SLOW_MEANS) $slow_means
    }
    puts "== $corner corner"
    set ::env(PORT_CORNER) $corner
    set status [catch {exec timeout 1200 openroad -no_splash -exit -threads 2 [info script] 2>@1} output]
    puts $output
    if {$status} {
      fail "the $corner corner session failed"
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(mean|latency) } $line]} {
        if {![regexp {^(mean|latency) (\S+) (\S+)$} $line -> kind clock value] || ![string is double -strict $value]} {
          fail "unreadable line in the $corner session: $line"
        } elseif {$kind eq "mean"} {
          set means($clock,$corner) $value
        } else {
          set latencies($clock,$corner) $value
        }
      } elseif {[string match "figure *" $line]} {
        if {![regexp {^figure (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> group ports setup setup_port hold hold_port]
            || $group ni $groups || ![string is double -strict $setup] || ![string is double -strict $hold]} {
          fail "unreadable line in the $corner session: $line"
          continue
        }
        set figures($group,$corner) [list $ports $setup $setup_port $hold $hold_port]
      }
    }
  }

  # Table, then the misses
  puts ""
  puts [format "%-14s %-6s %5s %8s  %-20s %8s  %-20s" group corner ports setup "worst setup port" hold "worst hold port"]
  set misses {}
  foreach corner $corners {
    foreach group $groups {
      if {![info exists figures($group,$corner)]} {
        lappend misses "no figures for the $group at the $corner corner"
        continue
      }
      lassign $figures($group,$corner) ports setup setup_port hold hold_port
      puts [format "%-14s %-6s %5d %8.3f  %-20s %8.3f  %-20s" $group $corner $ports $setup $setup_port $hold $hold_port]
      if {$setup < 0} {
        lappend misses [format "%s setup slack %.3f ns at %s at the %s corner" $group $setup $setup_port $corner]
      }
      if {$hold < 0} {
        lappend misses [format "%s hold slack %.3f ns at %s at the %s corner" $group $hold $hold_port $corner]
      }
    }
  }
  foreach clock $clocks {
    foreach corner $corners {
      if {![info exists means($clock,$corner)] || ![info exists latencies($clock,$corner)]} {
        lappend misses "no neighbour latency for $clock at the $corner corner"
        continue
      }
      set scale [expr {$corner eq "slow" ? "" : [format " (%.3f x %.4f / %.4f)" $depth $means($clock,$corner) $means($clock,slow)]}]
      puts [format "%s neighbour latency at the %s corner: %.3f ns%s, our own mean arrival %.3f ns" \
        $clock $corner $latencies($clock,$corner) $scale $means($clock,$corner)]
    }
  }
  foreach message $misses {
    fail $message
  }

  if {[llength $failures]} {
    puts "port_timing: [llength $failures] failures"
    puts "port_timing: FAIL"
    exit 1
  }
  puts "port_timing: PASS"
  exit 0
}

set corner $::env(PORT_CORNER)

# Liberty of the corner, paired as in the clock tree report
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
if {[llength $failures]} {
  exit 1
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

# Neighbours' latency at this corner. The neighbours' trees are built from the same cells as ours, so
# at the fast corner their depth shrinks by the ratio of our own mean arrivals there and at the slow corner.
set depth $::env(NEIGHBOUR_TREE_DEPTH)
set slow_means {}
if {$corner ne "slow"} {
  if {![info exists ::env(PORT_SLOW_MEANS)]} {
    puts "FAIL: no slow corner means in PORT_SLOW_MEANS"
    exit 1
  }
  set slow_means $::env(PORT_SLOW_MEANS)
}
source /opt/signoff/sdc.tcl
proc neighbour_latency {clock} {
  global corner depth slow_means
  if {![llength [get_clocks -quiet $clock]]} {
    puts "FAIL: no clock $clock"
    exit 1
  }
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean] || $mean <= 0} {
    puts "FAIL: $clock has no mean arrival ($mean), so it reaches no register through a propagated tree"
    exit 1
  }
  puts [format "mean %s %.4f" $clock $mean]
  set latency $depth
  if {$corner ne "slow"} {
    if {![dict exists $slow_means $clock] || ![string is double -strict [dict get $slow_means $clock]]} {
      puts "FAIL: no slow corner mean of $clock"
      exit 1
    }
    set latency [expr {$depth * $mean / [dict get $slow_means $clock]}]
  }
  puts [format "latency %s %.4f" $clock $latency]
  return $latency
}
source constraints/neighbours.sdc

# Ports by interface. Clocks, resets and scan ports have no budget here, and any other port must
# belong to a group.
set patterns {
  input_stream {s_axis_*}
  output_stream {m_axis_*}
  register_port {s_axil_* irq}
  test_bus {bist_*}
}
set skipped {clk_core clk_reg rst_core_n rst_reg_n scan_en scan_mode scan_in* scan_out*}
foreach group $groups {
  set members($group) [get_ports -quiet [dict get $patterns $group]]
  if {![llength $members($group)]} {
    fail "no ports in the $group"
  }
  foreach port $members($group) {
    set grouped([get_full_name $port]) $group
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists grouped($name)] || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  set known 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set known 1
    }
  }
  if {!$known} {
    fail "port $name belongs to no group"
  }
}

# Worst slack of each group. A port without a path fails, unless it is an input that nothing reads
# or an output that a tie cell drives.
foreach group $groups {
  set worst(setup) {}
  set worst(hold) {}
  set timed 0
  set unused {}
  set tied {}
  foreach port $members($group) {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && ![llength [[[$block findBTerm $name] getNet] getITerms]]} {
      lappend unused $name
      continue
    }
    set slacks [list setup [get_property $port slack_max] hold [get_property $port slack_min]]
    set untimed {}
    dict for {check slack} $slacks {
      if {$slack eq "INF"} {
        lappend untimed $check
      } elseif {![string is double -strict $slack]} {
        fail "$name has an unreadable $check slack ($slack)"
      } elseif {![llength $worst($check)] || $slack < [lindex $worst($check) 0]} {
        set worst($check) [list $slack $name $direction $port]
      }
    }
    if {[llength $untimed]} {
      set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
      if {$direction eq "output" && $value in {0 1}} {
        lappend tied $name
      } else {
        fail "$name has a budget but no [join $untimed { or }] path"
      }
    } else {
      incr timed
    }
  }
  if {[llength $unused]} {
    puts "$group inputs read by nothing: [join [lsort -dictionary $unused]]"
  }
  if {[llength $tied]} {
    puts "$group outputs driven by tie cells: [join [lsort -dictionary $tied]]"
  }
  if {!$timed || ![llength $worst(setup)] || ![llength $worst(hold)]} {
    fail "no timed port in the $group"
    continue
  }

  # Path of a group's worst port when it misses
  foreach {check delay} {setup max hold min} {
    lassign $worst($check) slack name direction port
    if {$slack < 0} {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      report_checks -path_delay $delay $side $port -format full_clock_expanded
    }
  }
  puts [format "figure %s %d %.4f %s %.4f %s" $group $timed \
    [lindex $worst(setup) 0] [lindex $worst(setup) 1] [lindex $worst(hold) 0] [lindex $worst(hold) 1]]
}

if {[llength $failures]} {
  exit 1
}
