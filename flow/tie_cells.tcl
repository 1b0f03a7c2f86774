# Tie cells beside the macro pins they hold
#
# The placer leaves a macro pin's tie cell wherever it lands among the logic, up to 140 um from the
# pin. fifo has 100 of them on its pin edge, and their wires filled the channel between fifo and line2,
# where global routing then overflowed along that edge. Each tie cell that drives macro pins alone
# moves to the row site nearest its first pin, and legalization spreads them along the edge.
proc place_tie_cells {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set pin ""
    set alone 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        if {![[[$load getInst] getMaster] isBlock]} {
          set alone 0
        } elseif {$pin eq ""} {
          set pin $load
        }
      }
    }
    if {$pin eq "" || !$alone} {
      continue
    }
    set box [$pin getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr moved
  }
  utl::info FLW 965 "$moved tie cells moved to their macro pins"
}
