# Scan flops, swapped in before the power grid since scan_replace stops on a design that has one.
# Each flop becomes its kit's scan twin with the same outputs (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1).
scan_replace

# Scan enables on scan_en, scan data stitched after global placement
set block [ord::get_db_block]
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
