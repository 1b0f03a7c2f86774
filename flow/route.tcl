# Detailed routing: wires of moved cells cleared before each route, and a route that stops on the
# router's connectivity check run once more in another net order
#
# On the narrow outline's netlist of commit c09bc06 the second route of the router's ECO stopped with
# DRT-0206 at six, seven and eight threads alike. The router found two nets, net555 (a tie cell to a
# pin of a1) and _066697_, whose wires ended where a pin of theirs would lie one row up, as if routed
# to a cell that a legalization later moved by a row. Between two routes, legalization runs in the
# antenna repair (for its diodes), in the hold repair (for its buffers) and before each ECO route. The
# ECOs clear the wires of the cells that they change and of those that move after a round starts, but
# not of cells moved between a route and the start of a round.
#
# Before each detailed_route, every cell whose place or orientation differs from what it was after the
# last route (or, in a session that starts from a routed database, at its first incremental global
# route) has the wires of its nets cleared (FLW-0984). A route that stops with DRT-0206 all the same is
# run once more from the same database with -or_seed UPWELL_ECO_RETRY_SEED, since the router writes
# nothing back when it stops. UPWELL_ECO_SEED, when set, seeds every route from the start instead.
proc upwell_route_snapshot {} {
  set ::upwell_route_places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::upwell_route_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}

proc upwell_clear_moved {} {
  if {![info exists ::upwell_route_places]} {
    return
  }
  set moved 0
  set cleared 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::upwell_route_places $name]
        || [dict get $::upwell_route_places $name] eq [list [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 984 "$moved cells moved since the last route, wires of $cleared nets cleared"
}

proc upwell_seeded {arguments seed} {
  set at [lsearch -exact $arguments -or_seed]
  if {$at >= 0} {
    set arguments [lreplace $arguments $at [expr {$at + 1}]]
  }
  return [concat $arguments [list -or_seed $seed]]
}

if {[info commands upwell_detailed_route_stock] eq ""} {
  rename detailed_route upwell_detailed_route_stock
  proc detailed_route {args} {
    upwell_clear_moved
    if {[info exists ::env(UPWELL_ECO_SEED)] && $::env(UPWELL_ECO_SEED) ne ""} {
      set args [upwell_seeded $args $::env(UPWELL_ECO_SEED)]
    }
    if {[catch {upwell_detailed_route_stock {*}$args} message]} {
      if {![string match *DRT-0206* $message] || ![info exists ::env(UPWELL_ECO_RETRY_SEED)]} {
        error $message
      }
      utl::warn FLW 983 "detailed routing stopped with DRT-0206 ($message); routing again with -or_seed\
        $::env(UPWELL_ECO_RETRY_SEED)"
      upwell_detailed_route_stock {*}[upwell_seeded $args $::env(UPWELL_ECO_RETRY_SEED)]
    }
    upwell_route_snapshot
  }
  rename global_route upwell_global_route_stock_route
  proc global_route {args} {
    upwell_global_route_stock_route {*}$args
    if {"-start_incremental" in $args && ![info exists ::upwell_route_places]} {
      upwell_route_snapshot
    }
  }
}

# The hook before detailed routing runs with the placed design loaded, before any wire exists
if {[ord::get_db_block] ne "NULL" && ![info exists ::upwell_route_places]} {
  upwell_route_snapshot
}
