# Macro arrangement of both outlines, in core coordinates (um)
#
# The state macros hold copy A along the south edge and copy B along the north edge, with the loop
# channel between them. West of them, the row store's line0 and line1 face each other in the north
# west, and fifo and line2 face each other across a 170 um channel in the south west, with the
# feeder pocket between the two pairs. Each macro follows a neighbour's edge at a gap, or lines up
# with a neighbour, so that nothing depends on the core's width and the narrow outline keeps every
# macro and every pin west of its strip.
#
# part, master, orientation, x rule, y rule
#   x: strip GAP | after PART GAP | align PART
#   y: bottom | up HEIGHT | top | below PART GAP
set ::macro_plan {
  fifo  RM_IHPSG13_2P_256x32_c2_bm_bist  R90  {strip 1}      bottom
  line2 RM_IHPSG13_1P_512x32_c2_bm_bist  R270 {after fifo 170} {up 160}
  a0    RM_IHPSG13_2P_1024x32_c2_bm_bist MX   {after line2 40} bottom
  a1    RM_IHPSG13_2P_1024x32_c2_bm_bist MX   {after a0 39.5}  bottom
  b0    RM_IHPSG13_2P_1024x32_c2_bm_bist R0   {align a0}       top
  b1    RM_IHPSG13_2P_1024x32_c2_bm_bist R0   {align a1}       top
  line0 RM_IHPSG13_1P_512x32_c2_bm_bist  R0   {strip 0}        top
  line1 RM_IHPSG13_1P_512x32_c2_bm_bist  MX   {strip 0}        {below line0 155}
}

# West strip for the input stream and register port pins
set ::west_strip 44

# Lower-left corner, width and height of each part for a core height, on the site and track grid
proc macro_places {core_height} {
  set places [dict create]
  foreach {part master orientation x_rule y_rule} $::macro_plan {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "no master $master"
    }
    set width [ord::dbu_to_microns [$cell getWidth]]
    set height [ord::dbu_to_microns [$cell getHeight]]
    if {$orientation in {R90 R270 MXR90 MYR90}} {
      lassign [list $height $width] width height
    }
    switch [lindex $x_rule 0] {
      strip { set x [expr {ceil(($::west_strip + [lindex $x_rule 1]) / 0.48 - 1e-6) * 0.48}] }
      after {
        set neighbour [dict get $places [lindex $x_rule 1]]
        set x [expr {ceil(([dict get $neighbour x] + [dict get $neighbour width] + [lindex $x_rule 2]) / 0.48 - 1e-6) * 0.48}]
      }
      align { set x [dict get $places [lindex $x_rule 1] x] }
    }
    switch [lindex $y_rule 0] {
      bottom { set y 0.0 }
      up { set y [expr {floor([lindex $y_rule 1] / 0.42 + 1e-6) * 0.42}] }
      top { set y [expr {floor(($core_height - $height) / 0.42 + 1e-6) * 0.42}] }
      below {
        set y [expr {floor(([dict get $places [lindex $y_rule 1] y] - [lindex $y_rule 2] - $height) / 0.42 + 1e-6) * 0.42}]
      }
    }
    dict set places $part [dict create master $master orientation $orientation x $x y $y width $width height $height]
  }
  return $places
}

# Pin table rows as lists of edge, layer, port and coordinate along the edge
proc pin_places {path ports} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set places {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set ports_in_row [lassign $line edge layer first pitch]
    if {$edge ni {north south east west} || ![string is double -strict $first] || ![string is double -strict $pitch]} {
      error "unreadable pin row: $line"
    }
    set offset $first
    foreach pattern $ports_in_row {
      if {[regexp {^(.+)\[\*\]$} $pattern -> bus]} {
        set bits {}
        foreach name $ports {
          if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit] && $base eq $bus} {
            lappend bits [list $bit $name]
          }
        }
        set names {}
        foreach entry [lsort -integer -index 0 $bits] {
          lappend names [lindex $entry 1]
        }
      } elseif {[string first * $pattern] >= 0} {
        set names [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
      } else {
        set names [lsearch -all -inline -exact $ports $pattern]
      }
      if {[llength $names] == 0} {
        error "pin row pattern $pattern matches no port"
      }
      foreach name $names {
        lappend places [list $edge $layer $name [format %.2f $offset]]
        set offset [expr {$offset + $pitch}]
      }
    }
  }
  return $places
}
