# Checks of the placed design in FLOW_RESULTS against CHECK_SDC, and with CHECK_LAYOUT of its macros and supplies

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/3_place.odb
set block [ord::get_db_block]

# Every constraint name must match
sta::redirect_string_begin
set status [catch {source $::env(CHECK_SDC)} message]
set sdc_report [sta::redirect_string_end]
puts $sdc_report
if {$status} {
  fail "$::env(CHECK_SDC) stops: $message"
}
foreach line [split $sdc_report "\n"] {
  if {[regexp {WARNING STA-\d+\].*not found} $line]} {
    fail "$::env(CHECK_SDC): $line"
  }
}

# Every endpoint constrained, every register clocked
source flow/layer_rc.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> what]} {
    fail "$::env(CHECK_SDC): $what"
  }
}

if {$::env(CHECK_LAYOUT)} {

  # Macros fixed, inside the core, on the manufacturing grid and apart from each other
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 8} {
    fail "[llength $macros] macros placed, expected 8"
  }

  # Standard cells legal
  if {[catch {check_placement -verbose} message]} {
    fail "standard cells: $message"
  }

  # Supply pins on their nets, and each net's grid connected
  set open 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set kind [[$pin getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open
        if {$open <= 20} {
          fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$open > 20} {
    fail "$open supply pins unconnected in all"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "grid of $net: $message"
    }
  }
}

if {[llength $failures]} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: passed"
