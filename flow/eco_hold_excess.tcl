# Surplus hold buffers on setup misses
#
# The tree's hold repair judged placed wires. On the route of commit 02f98c1 the -0.230 ns setup miss
# into a1's A_DIN[6] ran through two of its delay cells while the routed hold slack through them was
# 0.38 ns. A resizer hold buffer on a path near a setup miss is removed where, at every corner, the
# hold slack through it less its own delay keeps the hold margin plus a guard for the joining wire.
proc eco_hold_excess {} {
  set block [ord::get_db_block]
  set margin $::env(UPWELL_ECO_HOLD_MARGIN)
  set guard $::env(UPWELL_ECO_HOLD_EXCESS_GUARD)
  set corners $::env(CORNERS)

  # Hold buffers near setup misses
  set candidates {}
  foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(UPWELL_ECO_SETUP_MARGIN)] {
    set setup_slack [get_property $end slack]
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[0-9]+)/X$} $pin -> name] && ![dict exists $candidates $name]} {
        dict set candidates $name $setup_slack
      }
    }
  }

  set removed 0
  set kept 0
  dict for {name setup_slack} $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set spare {}
    foreach corner $corners {
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/X] -corner $corner] 0]
      if {$path eq ""} {
        lappend spare $corner none
        continue
      }
      set arrival_in ""
      set arrival_out ""
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} {
          set arrival_in [get_property $point arrival]
        } elseif {$pin eq "$name/X"} {
          set arrival_out [get_property $point arrival]
        }
      }
      if {$arrival_in eq "" || $arrival_out eq ""} {
        lappend spare $corner unknown
        continue
      }
      lappend spare $corner [expr {[get_property $path slack] - ($arrival_out - $arrival_in)}]
    }
    set removable 1
    set text {}
    foreach {corner value} $spare {
      if {![string is double -strict $value] || $value < $margin + $guard} {
        set removable 0
      }
      lappend text [expr {[string is double -strict $value] ? [format "%s %.3f" $corner $value] : "$corner $value"}]
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {$removable && ([llength [$output_net getBTerms]] || [llength [$input_net getBTerms]])} {
      set removable 0
    }
    if {$removable} {
      # By odb, since remove_buffers took none of them (RSZ-0026)
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      [$inst findITerm A] disconnect
      [$inst findITerm X] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
      utl::info FLW 962 [format "%s removed from a path at %.3f ns of setup slack; hold slack without it: %s" \
        $name $setup_slack [join $text ", "]]
    } else {
      incr kept
    }
  }
  utl::info FLW 963 "$removed hold buffers removed from paths near a setup miss, $kept kept"
}
