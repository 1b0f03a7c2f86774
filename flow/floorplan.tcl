# Macros, keep-outs and pins, from the arrangement and pin table that both outlines share

source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]
set ::core_x $core_x
set ::core_y $core_y
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# The one instance of a master whose name holds the given part
proc find_macro {master part} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$part*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] instances of $master match *$part*, expected one"
  }
  return [lindex $found 0]
}

# Macros
set places [macro_places $core_height]
dict for {part place} $places {
  set inst [find_macro [dict get $place master] $part]
  set location [list [format %.2f [expr {$core_x + [dict get $place x]}]] [format %.2f [expr {$core_y + [dict get $place y]}]]]
  place_macro -macro_name [$inst getName] -location $location -orientation [dict get $place orientation] -exact
  $inst setPlacementStatus FIRM
  set macro($part) $inst
  utl::info FLW 905 [format "%s %s at core (%.2f, %.2f)" $part [dict get $place orientation] [dict get $place x] [dict get $place y]]
}

# Macro edges in core coordinates
proc edge {inst side} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  switch $side {
    west { return [ord::dbu_to_microns [expr {[$box xMin] - [$core xMin]}]] }
    east { return [ord::dbu_to_microns [expr {[$box xMax] - [$core xMin]}]] }
    south { return [ord::dbu_to_microns [expr {[$box yMin] - [$core yMin]}]] }
    north { return [ord::dbu_to_microns [expr {[$box yMax] - [$core yMin]}]] }
  }
}

# Every macro and its halo west of the narrow outline's east edge
set narrow_width [dict get [outline_figures narrow] width]
foreach part [array names macro] {
  if {[edge $macro($part) east] + 20.0 > $narrow_width} {
    utl::error FLW 903 [format "Macro %s ends at core x %.2f, within 20 um of the narrow outline's edge at %.2f" \
      $part [edge $macro($part) east] $narrow_width]
  }
}

# Rows stop 20 um short of a macro's sides and 10 um short of its top and bottom. That leaves room for
# pin escape and the macro grids, and leaves the 40 um gaps between macros standing side by side
# without rows, as routing channels that no TopMetal1 strap of the 75.6 um grid would otherwise reach.
cut_rows -halo_width_x 20 -halo_width_y 10

# Keep-outs, in core coordinates
proc keep_out {x1 y1 x2 y2 kind} {
  set region [list [expr {$::core_x + $x1}] [expr {$::core_y + $y1}] [expr {$::core_x + $x2}] [expr {$::core_y + $y2}]]
  if {$kind eq "soft"} {
    create_blockage -region $region -soft
  } else {
    create_blockage -region $region
  }
}

# West pin strip. Its rows go too, since the grid's TopMetal1 straps would reach only some of them.
keep_out 0 0 $::west_strip $core_height hard
set strip_end [ord::microns_to_dbu [expr {$core_x + $::west_strip}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $strip_end} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set skipped [expr {($strip_end - [$box xMin] + $site_width - 1) / $site_width}]
  set count [expr {[$row getSiteCount] - $skipped}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $skipped * $site_width}] \
      [lindex $origin 1] $orientation HORIZONTAL $count $site_width
  }
}

# Pin lanes stay free of logic, so that their mouths don't crowd: a 40 um lane in the middle of the
# gap between line0 and b0 for the register clock, its reset and the scan pins, and the gaps between
# the state macros. The gap between line2 and a0 takes the test bus inputs and stays open.
set lane [expr {([edge $macro(line0) east] + [edge $macro(b0) west]) / 2}]
keep_out [expr {$lane - 20}] [edge $macro(b0) south] [expr {$lane + 20}] $core_height soft
keep_out [edge $macro(b0) east] [edge $macro(b1) south] [edge $macro(b1) west] $core_height soft
keep_out [edge $macro(a0) east] 0 [edge $macro(a1) west] [edge $macro(a1) north] soft

# Pins from the table. North and south pins must stand in a gap between macros, 2 um clear of its
# sides, and west of the narrow outline's edge.
set port_names {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    lappend port_names [$port getName]
  }
}
set pins [pin_places $::env(FLOW_DIR)/pins.txt $port_names]
if {[llength $pins] != [llength $port_names]} {
  utl::error FLW 906 "The pin table places [llength $pins] of [llength $port_names] signal ports"
}
foreach pin $pins {
  lassign $pin side layer name offset
  switch $side {
    north { set location [list $offset $die_height] }
    south { set location [list $offset 0] }
    west { set location [list 0 $offset] }
    east { set location [list $die_width $offset] }
  }
  if {$side in {north south}} {
    set x [expr {$offset - $core_x}]
    set y [expr {$side eq "north" ? $core_height - 1.0 : 1.0}]
    foreach part [array names macro] {
      if {$x > [edge $macro($part) west] - 2.0 && $x < [edge $macro($part) east] + 2.0 &&
          $y > [edge $macro($part) south] && $y < [edge $macro($part) north]} {
        utl::error FLW 904 "Pin $name at die x $offset is within 2 um of macro $part"
      }
    }
    if {$x > $narrow_width - 20.0} {
      utl::error FLW 907 "Pin $name at die x $offset is within 20 um of the narrow outline's edge"
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}
