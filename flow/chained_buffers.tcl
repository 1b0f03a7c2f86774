# Chains of repair buffers
#
# Setup repair leaves rebuffer cells that drive only another buffer once it has moved their other
# loads away. On the route of commit 5d243bf there were 171 after the repair at global routing, and
# the worst path ran through four buf_1 in a row (0.54 ns) with 4 to 6 fF on each. The repair at
# placement left one chain of 40 buf_1 on the way to the MQ core's interval register, 4.4 ns in all,
# which the repair's own figure had not shown (-0.118 ns by the repair, -0.797 ns read afterwards).
# A rebuffer cell goes when a buffer at least as strong drives it alone, so the wire behind it keeps
# its drive.
proc buffer_strength {inst} {
  if {[regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> strength]} {
    return $strength
  }
  return 0
}

proc remove_chained_buffers {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [buffer_strength $inst] == 0 || [$inst isDoNotTouch]} {
      continue
    }
    set driver NULL
    set sinks 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver ne "NULL" && $sinks == 1 && [buffer_strength $driver] >= [buffer_strength $inst]} {
      lappend chained [$inst getName]
    }
  }
  utl::info FLW 931 "[llength $chained] chained repair buffers to remove"

  # One call for each buffer that is still there. With 45 names in one call after the repair at
  # global routing of commit 9701b9a, remove_buffers stopped with signal 11 in the global router's
  # removeNet while merging nets, and on earlier routes it had removed more buffers than it was
  # given (19 for 6), so a buffer of a longer chain can be gone before its own name comes up.
  set removed 0
  foreach name $chained {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    remove_buffers $name
    incr removed
  }
  utl::info FLW 932 "$removed chained repair buffers removed one at a time"
  return $removed
}
