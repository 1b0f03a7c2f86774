# Freeze and narrow outlines, from the freeze figures
#
# Runs in tclsh for make (tclsh flow/outline.tcl OUTLINE core|die|width|strip|target) and is sourced by
# the floorplan and its checks. The freeze figures are those of scripts/outline.tcl on the routed
# database of commit 8136624: standard cells without fill and taps, and the eight macros.
set ::freeze_cell_area 782964
set ::freeze_macro_area 1392095

# Core origin two rows in from the die on every side
set ::core_inset_x 7.68
set ::core_inset_y 7.56

# Core for 50% at 1.6 to 1 on the 0.48 um site and 3.78 um row grid. The narrow outline gives up an
# east strip of a tenth of the free area, cut back to the site grid.
proc outline_figures {outline {cell_area ""} {macro_area ""}} {
  if {$cell_area eq ""} {
    set cell_area $::freeze_cell_area
    set macro_area $::freeze_macro_area
  }
  set wanted [expr {$macro_area + 2.0 * $cell_area}]
  set width [expr {ceil(sqrt(1.6 * $wanted) / 0.48 - 1e-9) * 0.48}]
  set height [expr {ceil($wanted / $width / 3.78 - 1e-9) * 3.78}]
  set strip [expr {0.1 * ($width * $height - $macro_area) / $height}]
  switch $outline {
    freeze {}
    narrow { set width [expr {floor(($width - $strip) / 0.48 + 1e-9) * 0.48}] }
    default { error "unknown outline $outline" }
  }
  set free [expr {$width * $height - $macro_area}]
  return [dict create width $width height $height strip $strip \
    target [expr {100.0 * $cell_area / $free}] \
    die_width [expr {$width + 2 * $::core_inset_x}] die_height [expr {$height + 2 * $::core_inset_y}]]
}

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  lassign $::argv outline what
  set figures [outline_figures $outline]
  dict with figures {}
  switch $what {
    core { puts [format "%.2f %.2f %.2f %.2f" $::core_inset_x $::core_inset_y \
      [expr {$::core_inset_x + $width}] [expr {$::core_inset_y + $height}]] }
    die { puts [format "0 0 %.2f %.2f" $die_width $die_height] }
    width { puts [format %.2f $width] }
    strip { puts [format %.2f $strip] }
    target { puts [format %.1f $target] }
    default { puts stderr "usage: tclsh flow/outline.tcl freeze|narrow core|die|width|strip|target"; exit 1 }
  }
}
