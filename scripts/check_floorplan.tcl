# Floorplan and scan targets of a placed database (CHECK_ODB), run from the repository root

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: no placed database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x}]
set core_height [expr {[um [$core yMax]] - $core_y}]

# Outline: the freeze or the narrow one of flow/outline.tcl
source flow/outline.tcl
source flow/plan.tcl
set outline ""
foreach name {freeze narrow} {
  set figures [outline_figures $name]
  if {abs([dict get $figures width] - $core_width) < 0.01 && abs([dict get $figures height] - $core_height) < 0.01} {
    set outline $name
  }
}
puts [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
if {$outline eq ""} {
  fail [format "core %.2f x %.2f um is neither outline of flow/outline.tcl" $core_width $core_height]
  set figures [outline_figures freeze]
} else {
  set figures [outline_figures $outline]
  puts "outline: $outline"
}

# Macros against the arrangement of flow/plan.tcl
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, expected 8"
}
dict for {part place} [macro_places $core_height] {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq [dict get $place master] && [string match "*$part*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros of [dict get $place master] match *$part*"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set placed_x [expr {[um [$box xMin]] - $core_x}]
  set placed_y [expr {[um [$box yMin]] - $core_y}]
  if {[$inst getOrient] ne [dict get $place orientation]} {
    fail "$part is [$inst getOrient], planned [dict get $place orientation]"
  }
  if {abs($placed_x - [dict get $place x]) > 0.005 || abs($placed_y - [dict get $place y]) > 0.005} {
    fail [format "%s at core (%.2f, %.2f), planned (%.2f, %.2f)" $part $placed_x $placed_y [dict get $place x] [dict get $place y]]
  }
  set macro($part) $inst
}

# Utilization is standard cells other than fill over the core less the macro footprints. Placement
# comes before the tree, hold buffers and the later repairs, which added about 4% of cell area from
# placement to the routed freeze database, so the outline's target reads a few points lower here. The
# band runs from 8 points under the target to 2 over it.
source scripts/cell_area.tcl
set used [cell_utilization $block]
set cell_count [dict get $used cells]
set cell_area [dict get $used cell_area]
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set target [dict get $figures target]
puts [format "standard cells %d, %.0f um2, free core area %.0f um2, utilization %.1f%% (target %.1f%%)" $cell_count $cell_area $free_area $utilization $target]
if {$utilization < $target - 8.0 || $utilization > $target + 2.0} {
  fail [format "utilization %.1f%% at placement is outside %.1f%% to %.1f%%" $utilization [expr {$target - 8.0}] [expr {$target + 2.0}]]
}

# Every macro 20 um clear of the narrow outline's east edge
set narrow_limit [expr {$core_x + [dict get [outline_figures narrow] width] - 20.0}]
foreach inst $macros {
  if {[um [[$inst getBBox] xMax]] > $narrow_limit} {
    fail [format "macro %s ends at x %.2f, east of x %.2f, 20 um inside the narrow outline's east edge" [$inst getName] [um [[$inst getBBox] xMax]] $narrow_limit]
  }
}

# No cell within 20 um beside or 10 um above and below a macro, and none in the west strip
set halo_x [ord::microns_to_dbu 20]
set halo_y [ord::microns_to_dbu 10]
set strip_end [ord::microns_to_dbu [expr {$core_x + $::west_strip}]]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $strip_end} {
    incr crowded
    if {$crowded <= 10} {
      fail "[$inst getName] lies in the west pin strip"
    }
  }
  foreach other $macros {
    set keep [$other getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr crowded
      if {$crowded <= 10} {
        fail "[$inst getName] lies within the halo of [$other getName]"
      }
    }
  }
}
if {$crowded > 10} {
  fail "$crowded cells in keep-outs in all"
}

# Placement blockages over the west strip and the three pin lanes between macros
set expected_blockages 4
if {[llength [$block getBlockages]] < $expected_blockages} {
  fail "[llength [$block getBlockages]] placement blockages, expected $expected_blockages"
}

# Each pin on its edge, on Metal2 or Metal3, and no north or south pin over the east strip
proc edge_of {box die} {
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set sides {
  clk_* north rst_* north scan_* north
  s_axis_* west s_axil_* west irq west
  m_axis_* east
  bist_* south
}
set pins 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set shapes [$port getBPins]
  if {[llength $shapes] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $shapes 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [edge_of $box $die]
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, wanted $wanted"
  }
  if {$layer ni {Metal2 Metal3}} {
    fail "pin $name is on $layer"
  }
  if {$side in {north south} && [um [$box xMax]] > $narrow_limit} {
    fail [format "pin %s at x %.2f lies east of x %.2f, 20 um inside the narrow outline's east edge" $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] $narrow_limit]
  }
}
puts "$pins signal pins"

# Signals on Metal1 to Metal5 in the flow's settings, and no signal wire above
set routing [open flow/fastroute.tcl]
set settings [read $routing]
close $routing
if {![regexp {set_routing_layers -signal (\S+)-(\S+)} $settings -> bottom top]} {
  fail "flow/fastroute.tcl sets no signal layers"
} elseif {$top ne "Metal5"} {
  fail "the flow routes signals up to $top"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Eight scan chains, each from scan_in to scan_out through scan data pins, every scan flop in one
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    set unvisited([$inst getName]) 1
  }
}
# The scan data pin or scan_out port that a net reaches, through buffers
proc chain_step {net} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName]]
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[chain_step [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# A register that captures an input port, through buffers
proc captures_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set ends 0
  while {1} {
    set steps [chain_step $net]
    if {[llength $steps] != 1} {
      fail "scan chain $chain splits or stops after $length flops ([llength $steps] next steps)"
      break
    }
    lassign [lindex $steps 0] kind next
    if {$kind eq "port"} {
      set ends [expr {$next eq "scan_out\[$chain\]"}]
      break
    }
    if {![info exists unvisited([$next getName])]} {
      fail "scan chain $chain meets [$next getName] twice"
      break
    }
    unset unvisited([$next getName])
    incr length
    lappend clocks [clock_port $next]
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "scan chain $chain stops at [$next getName], whose Q is open"
      break
    }
  }
  if {$length == 0 || !$ends} {
    fail "scan chain $chain: $length flops, does not reach scan_out\[$chain\]"
    continue
  }
  set wanted [expr {$chain == 7 ? "clk_reg" : "clk_core"}]
  set others [lsearch -all -inline -not -exact $clocks $wanted]
  if {[llength $others]} {
    fail "scan chain $chain holds [llength $others] flops not on $wanted"
  }
  if {[captures_port $last]} {
    fail "scan chain $chain ends on [$last getName], which captures a port"
  }
  puts "scan chain $chain: $length flops on $wanted, ends on [$last getName]"
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
