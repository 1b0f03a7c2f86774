# Routed and global-route length of every clock net against its pins' spanning tree (CHECK_ODB), run
# from the repository root. Writes CLOCK_ROUTES_OUT (CSV) and prints the longest detours.

foreach name {CHECK_ODB CLOCK_ROUTES_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
source flow/fastroute.tcl
set block [ord::get_db_block]

# Rectilinear spanning tree of the net's pins, the estimate that a route is held to
proc spanning_length {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [list 0]
  set best {}
  for {set i 1} {$i < $count} {incr i} {
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points $i] x y
    dict set best $i [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  set total 0
  while {[dict size $best] > 0} {
    set next -1
    set length 0
    dict for {i distance} $best {
      if {$next < 0 || $distance < $length} {
        set next $i
        set length $distance
      }
    }
    set total [expr {$total + $length}]
    dict unset best $next
    lassign [lindex $points $next] xn yn
    dict for {i distance} $best {
      lassign [lindex $points $i] x y
      set through [expr {abs($x - $xn) + abs($y - $yn)}]
      if {$through < $distance} {
        dict set best $i $through
      }
    }
  }
  return [ord::dbu_to_microns $total]
}

set names {}
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend names [$net getName]
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {[llength $names] == 0} {
  puts "FAIL: no clock net in $::env(CHECK_ODB)"
  exit 1
}

# Routed lengths by the router's own report, and global-route lengths from the guides, each guide
# counting from the centre of its first gcell to the centre of its last
set lengths {}
if {$routed > 0} {
  set scratch $::env(CLOCK_ROUTES_OUT).raw
  report_wire_length -net $names -detailed_route -file $scratch
  set handle [open $scratch]
  foreach line [split [read $handle] \n] {
    if {[regexp {^drt: (\S+) ([0-9.eE+-]+) } $line -> name length]} {
      dict set lengths $name drt $length
    }
  }
  close $handle
  file delete $scratch
}
foreach name $names {
  set guides [[$block findNet $name] getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  set total 0
  foreach guide $guides {
    set box [$guide getBox]
    set dx [$box dx]
    set dy [$box dy]
    set total [expr {$total + max($dx, $dy) - min($dx, $dy)}]
  }
  dict set lengths $name grt [ord::dbu_to_microns $total]
}

set rows {}
foreach name $names {
  set net [$block findNet $name]
  set estimate [spanning_length $net]
  set row [list $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [format %.1f $estimate]]
  foreach tool {grt drt} {
    if {[dict exists $lengths $name $tool]} {
      lappend row [format %.1f [dict get $lengths $name $tool]]
    } else {
      lappend row -
    }
  }
  set measured [lindex $row end]
  if {$measured eq "-"} {
    set measured [lindex $row end-1]
  }
  lappend row [expr {$measured ne "-" && $estimate > 0 ? [format %.2f [expr {$measured / $estimate}]] : "-"}]
  lappend row [expr {$measured ne "-" ? [format %.1f [expr {$measured - $estimate}]] : "-"}]
  lappend rows $row
}
set rows [lsort -real -decreasing -index 6 [lsearch -all -inline -not -index 6 $rows -]]

set handle [open $::env(CLOCK_ROUTES_OUT) w]
puts $handle "net,pins,estimate_um,global_route_um,routed_um,ratio,excess_um"
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle

puts [format "%d clock nets, %d routed, %d with guides" [llength $names] $routed $guided]
foreach limit {200 500 1000} {
  set over 0
  foreach row $rows {
    if {[lindex $row 6] > $limit} {
      incr over
    }
  }
  puts "nets more than $limit um over their estimate: $over"
}
puts [format "%-40s %5s %10s %10s %10s %6s %10s" net pins estimate global routed ratio excess]
foreach row [lrange $rows 0 14] {
  puts [format "%-40s %5s %10s %10s %10s %6s %10s" {*}$row]
}
