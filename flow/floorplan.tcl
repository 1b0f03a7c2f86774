# Macros, keep-outs and pins of the first floorplan, in core coordinates (um)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]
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

# Lower-left corner on the track grid (0.48 um across, 0.42 um up), in die coordinates
proc snap {value pitch} {
  return [format %.2f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}

set state_macro RM_IHPSG13_2P_1024x32_c2_bm_bist
set line_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set fifo_macro RM_IHPSG13_2P_256x32_c2_bm_bist

# name, master, orientation, core x, core y, where "top" puts the upper edge on the core's top
set plan [list \
  [list b0 $state_macro R0 690 top] \
  [list b1 $state_macro R0 1415 top] \
  [list a0 $state_macro MX 690 0] \
  [list a1 $state_macro MX 1415 0] \
  [list fifo $fifo_macro R90 45 0] \
  [list line2 $line_macro MX 237 0] \
  [list line1 $line_macro MX 44 823] \
  [list line0 $line_macro R0 44 top]]

# Macros
foreach entry $plan {
  lassign $entry part master orientation x y
  set inst [find_macro $master $part]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$orientation in {R90 R270}} {
    set height [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  }
  if {$y eq "top"} {
    set y [expr {$core_height - $height}]
  }
  set die_x [snap [expr {$core_x + $x}] 0.48]
  set die_y [snap [expr {$core_y + $y}] 0.42]
  place_macro -macro_name [$inst getName] -location [list $die_x $die_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set macro($part) $inst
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

# Rows stop 20 um short of a macro's sides and 10 um short of its top and bottom. That leaves room for
# pin escape and the macro grids, and leaves the 39 um gaps between macros standing side by side
# without rows, as routing channels that no TopMetal1 strap of the 75.6 um grid would otherwise reach.
cut_rows -halo_width_x 20 -halo_width_y 10

# Keep-outs, in core coordinates
proc keep_out {x1 y1 x2 y2 kind} {
  set x [expr {$::core_x}]
  set y [expr {$::core_y}]
  set region [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  if {$kind eq "soft"} {
    create_blockage -region $region -soft
  } else {
    create_blockage -region $region
  }
}
set ::core_x $core_x
set ::core_y $core_y

# West strip for the input stream and register port pins. Its rows go too, since the grid's
# TopMetal1 straps would reach only some of them.
set west_strip 44
keep_out 0 0 $west_strip $core_height hard
set strip_end [ord::microns_to_dbu [expr {$core_x + $west_strip}]]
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

# Pin lanes stay free of logic, so that their mouths don't crowd. The core clock and reset come down
# the 40 um gap between b0 and b1, and the register clock, its reset and the scan pins down a 40 um
# lane in the middle of the wider gap between line0 and b0. The gap between a0 and a1 stays clear
# too. The gap between line2 and a0 takes the line2 pins, the test bus and their logic, so it has no
# keep-out.
set lane [expr {([edge $macro(line0) east] + [edge $macro(b0) west]) / 2}]
keep_out [expr {$lane - 20}] [edge $macro(b0) south] [expr {$lane + 20}] $core_height soft
keep_out [edge $macro(b0) east] [edge $macro(b1) south] [edge $macro(b1) west] $core_height soft
keep_out [edge $macro(a0) east] 0 [edge $macro(a1) west] [edge $macro(a1) north] soft

# East strip that the narrow outline removes, a tenth of the free standard-cell area over the core height
set macro_area 0.0
foreach part [array names macro] {
  set master [$macro($part) getMaster]
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set east_strip [expr {0.1 * ($core_width * $core_height - $macro_area) / $core_height}]
set east_limit [expr {$core_width - $east_strip}]
utl::info FLW 902 [format "East strip %.1f um wide, from core x %.1f" $east_strip $east_limit]
foreach part [array names macro] {
  if {[edge $macro($part) east] > $east_limit} {
    utl::error FLW 903 "Macro $part reaches into the east strip"
  }
}

# Pins
proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# A row of pins from a start point along an edge, pitch in um
proc pin_row {names side start pitch} {
  set layer [expr {$side in {north south} ? "Metal2" : "Metal3"}]
  set offset $start
  foreach name $names {
    switch $side {
      north { set location [list [expr {$::core_x + $offset}] $::die_height] }
      south { set location [list [expr {$::core_x + $offset}] 0] }
      west { set location [list 0 [expr {$::core_y + $offset}]] }
      east { set location [list $::die_width [expr {$::core_y + $offset}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}
set ::die_width $die_width
set ::die_height $die_height

# Core clock and reset from the north, through the gap between b0 and b1 right above the loop
set gap [expr {([edge $macro(b0) east] + [edge $macro(b1) west]) / 2}]
pin_row {clk_core rst_core_n} north [expr {$gap - 0.96}] 1.92

# Register clock and reset and the scan pins from the north, through the gap between line0 and b0
set north_west [concat [bus_bits {scan_in[*]}] scan_en clk_reg rst_reg_n scan_mode [bus_bits {scan_out[*]}]]
set gap [expr {([edge $macro(line0) east] + [edge $macro(b0) west]) / 2}]
pin_row $north_west north [expr {$gap - 1.44 * ([llength $north_west] - 1) / 2}] 1.44

# Test bus from the south, at every Metal2 track, through the gaps east of line2 and between a0 and
# a1: the controls, address and write data beside line2, the write mask and the read data between the
# state macros, next to the state bank that registers the read data. The gap between fifo and line2
# is left to fifo's pins, because with the test bus inputs there as well global routing overflowed at
# its mouth.
proc gap_row {names west east} {
  set start [expr {ceil((($west + $east) / 2 - 0.48 * ([llength $names] - 1) / 2) / 0.48) * 0.48}]
  if {$start < $west + 2.0 || $start + 0.48 * ([llength $names] - 1) > $east - 2.0} {
    utl::error FLW 904 "[llength $names] pins do not fit in the [expr {$east - $west}] um gap at $west um"
  }
  pin_row $names south $start 0.48
}
gap_row [concat bist_en [bus_bits {bist_select[*]}] bist_port_b bist_write bist_read \
  [bus_bits {bist_address[*]}] [bus_bits {bist_data_in[*]}]] [edge $macro(line2) east] [edge $macro(a0) west]
gap_row [concat [bus_bits {bist_mask[*]}] [bus_bits {bist_data_out[*]}]] [edge $macro(a0) east] [edge $macro(a1) west]

# Input stream on the west edge beside the top of fifo, register port and interrupt above it,
# toward the pocket between fifo and line1 where the register logic sits
set stream_in [concat [bus_bits {s_axis_tdata[*]}] [bus_bits {s_axis_tkeep[*]}] s_axis_tlast s_axis_tvalid s_axis_tready]
set register [concat [bus_bits {s_axil_aw*}] [bus_bits {s_axil_w*}] [bus_bits {s_axil_b*}] \
  [bus_bits {s_axil_ar*}] [bus_bits {s_axil_r*}] irq]
set top_of_fifo [edge $macro(fifo) north]
pin_row $stream_in west [expr {$top_of_fifo - 0.84 * [llength $stream_in]}] 0.84
pin_row $register west [expr {$top_of_fifo + 0.84}] 0.84

# Output stream on the east edge, at the packer's end of the loop channel
set stream_out [concat [bus_bits {m_axis_tdata[*]}] m_axis_tlast m_axis_tuser m_axis_tvalid m_axis_tready]
set channel [expr {([edge $macro(a0) north] + [edge $macro(b0) south]) / 2}]
pin_row $stream_out east [expr {$channel - 0.84 * ([llength $stream_out] - 1) / 2}] 0.84
