# Pin edges and bus order of a placed or routed database (CHECK_ODB), run from the repository root

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: no database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# North and south pins 20 um clear of the narrow outline's east edge
source flow/outline.tcl
source flow/plan.tcl
set east_limit [expr {[um [$core xMin]] + [dict get [outline_figures narrow] width] - 20.0}]

# Edge of every signal pin, and its place along that edge in dbu
set sides {
  clk_* north rst_* north scan_* north
  s_axis_* west s_axil_* west irq west
  m_axis_* east
  bist_* south
}
set count 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "pin $name belongs to no edge"
  }
  set shapes [$port getBPins]
  if {[llength $shapes] != 1 || [llength [[lindex $shapes 0] getBoxes]] == 0} {
    fail "pin $name is not placed once"
    continue
  }
  set box [[lindex $shapes 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, wanted $wanted"
  }
  if {$side in {north south} && [um [$box xMax]] > $east_limit} {
    fail [format "pin %s at x %.2f lies east of x %.2f, 20 um inside the narrow outline's east edge" $name [um [$box xCenter]] $east_limit]
  }
  set edge_of($name) $side
  if {$side in {north south}} {
    set place($name) [$box xCenter]
  } else {
    set place($name) [$box yCenter]
  }
}
puts "$count signal pins"

# Every pin at its place in the pin table: north, south and west pins at the same coordinates in both
# outlines, east pins at the same height on the die's east edge
set pin_table flow/pins.txt
if {[info exists ::env(PIN_TABLE)]} {
  set pin_table $::env(PIN_TABLE)
}
set names [array names edge_of]
if {[catch {pin_places $pin_table $names} table]} {
  fail "pin table $pin_table: $table"
  set table {}
}
set listed 0
foreach entry $table {
  lassign $entry side layer name offset
  incr listed
  if {![info exists edge_of($name)]} {
    fail "table pin $name is not placed"
    continue
  }
  set port [$block findBTerm $name]
  set box [$port getBBox]
  set shape [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set placed_layer [[$shape getTechLayer] getName]
  if {$side in {north south}} {
    set along [um [$box xCenter]]
  } else {
    set along [um [$box yCenter]]
  }
  if {$edge_of($name) ne $side || abs($along - $offset) > 0.005 || $placed_layer ne $layer} {
    fail [format "pin %s on the %s edge at %.3f um on %s, table gives the %s edge at %.2f um on %s" \
      $name $edge_of($name) $along $placed_layer $side $offset $layer]
  }
}
if {$listed != $count} {
  fail "the pin table lists $listed of $count signal pins"
}
puts "$listed pins compared with $pin_table"

# Every bus in bit order along its edge, west to east or south to north, at one pitch
foreach name [array names place] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    lappend bits($bus) [list $bit $name]
  }
}
foreach bus [lsort [array names bits]] {
  if {[llength $bits($bus)] < 2} {
    continue
  }
  set ordered [lsort -integer -index 0 $bits($bus)]
  set names {}
  foreach entry $ordered {
    lappend names [lindex $entry 1]
  }
  set edges {}
  foreach name $names {
    lappend edges $edge_of($name)
  }
  if {[llength [lsort -unique $edges]] != 1} {
    fail "bus $bus lies on the edges [lsort -unique $edges]"
    continue
  }
  set pitch [expr {$place([lindex $names 1]) - $place([lindex $names 0])}]
  set broken {}
  for {set index 1} {$index < [llength $names]} {incr index} {
    set step [expr {$place([lindex $names $index]) - $place([lindex $names [expr {$index - 1}]])}]
    if {$step <= 0 || $step != $pitch} {
      lappend broken [format "%s (step %.2f um)" [lindex $names $index] [um $step]]
    }
  }
  if {[llength $broken]} {
    fail [format "bus %s on the %s edge leaves the order or the %.2f um pitch of its first bits at %s" $bus [lindex $edges 0] [um $pitch] [join $broken ", "]]
  } else {
    puts [format "bus %s: %d bits on the %s edge at %.2f um" $bus [llength $names] [lindex $edges 0] [um $pitch]]
  }
}

# East pins from south to north. The narrow outline must keep this order and pitch.
set east {}
foreach name [array names edge_of] {
  if {$edge_of($name) eq "east"} {
    lappend east [list $place($name) $name]
  }
}
set east [lsort -integer -index 0 $east]
if {[llength $east] < 2} {
  fail "[llength $east] pins on the east edge"
} else {
  set east_pitch [expr {[lindex $east 1 0] - [lindex $east 0 0]}]
  for {set index 1} {$index < [llength $east]} {incr index} {
    if {[lindex $east $index 0] - [lindex $east [expr {$index - 1}] 0] != $east_pitch} {
      fail "east pin [lindex $east $index 1] breaks the pitch of [um $east_pitch] um"
    }
  }
  set order_file [file rootname $::env(CHECK_ODB)].east_pins.txt
  if {[info exists ::env(PIN_ORDER)]} {
    set order_file $::env(PIN_ORDER)
  }
  set output [open $order_file w]
  puts $output "# Generated by scripts/check_pins.tcl from $::env(CHECK_ODB): east pins from south to north, y in um from the core's south edge"
  puts $output [format "pitch %.3f" [um $east_pitch]]
  foreach entry $east {
    puts $output [format "%s %.3f" [lindex $entry 1] [um [expr {[lindex $entry 0] - [$core yMin]}]]]
  }
  close $output
  puts [format "%d east pins at %.3f um, written to %s" [llength $east] [um $east_pitch] $order_file]
}

# Order and pitch against the file of the wide outline, when one is given
if {[info exists ::env(PIN_REFERENCE)] && [info exists east_pitch]} {
  if {![file exists $::env(PIN_REFERENCE)]} {
    fail "no pin order file $::env(PIN_REFERENCE)"
  } else {
    set input [open $::env(PIN_REFERENCE)]
    set reference_names {}
    set reference_pitch ""
    foreach line [split [read $input] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[regexp {^pitch (\S+)$} $line -> reference_pitch]} {
        continue
      }
      if {![regexp {^(\S+) \S+$} $line -> name]} {
        fail "unreadable line in $::env(PIN_REFERENCE): $line"
        continue
      }
      lappend reference_names $name
    }
    close $input
    set names {}
    foreach entry $east {
      lappend names [lindex $entry 1]
    }
    if {$names ne $reference_names} {
      fail "east pin order differs from $::env(PIN_REFERENCE)"
    }
    if {$reference_pitch ne [format %.3f [um $east_pitch]]} {
      fail "east pitch [format %.3f [um $east_pitch]] um differs from $reference_pitch um in $::env(PIN_REFERENCE)"
    }
  }
}

if {[llength $failures]} {
  puts "check_pins: [llength $failures] failures"
  exit 1
}
puts "check_pins: passed"
