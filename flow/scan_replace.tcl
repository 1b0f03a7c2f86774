# Scan flops, swapped in before the power grid since scan_replace stops on a design that has one.
# Each flop becomes its kit's scan twin with the same outputs (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1).
set block [ord::get_db_block]

# The narrow outline starts from the freeze outline's final netlist, whose chains are stitched.
# Replacing or stitching again would change that netlist, so such a netlist is taken as it is, and
# only a plain flop left in it stops the flow.
set stitched 0
set plain {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    incr stitched
  } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {$stitched > 0} {
  if {[llength $plain] > 0} {
    utl::error FLW 917 "[llength $plain] plain flops in a stitched netlist, first [lindex $plain 0]"
  }
  utl::info FLW 916 "$stitched scan flops are stitched already, scan replacement is left out"
} else {
  scan_replace
}

# Scan enables on scan_en, scan data stitched after global placement. In a stitched netlist only spare
# flops that the spare step added can lack their enable.
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
    incr count
  }
}
utl::info FLW 910 "$count scan flops enabled from scan_en"
