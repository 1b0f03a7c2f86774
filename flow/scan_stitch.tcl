# Scan chains stitched by location, seven on clk_core and one on clk_reg, onto scan_in and scan_out

set block [ord::get_db_block]

# Spare flops (flow/spares.tcl) on the clock net that most of their eight nearest registers share, so
# that the tree builder takes them into the local tree and the chains below take them in by place
set registers {}
set spare_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$clock getNet] eq "NULL"} {
    lappend spare_flops $inst
  } else {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [$clock getNet]]
  }
}
foreach inst $spare_flops {
  if {![string match spare_* [$inst getName]]} {
    utl::error FLW 947 "Register [$inst getName] has no clock"
  }
  lassign [$inst getLocation] x y
  set nearest {}
  foreach register $registers {
    lassign $register rx ry net
    lappend nearest [list [expr {abs($rx - $x) + abs($ry - $y)}] $net]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -integer -index 0 $nearest] 0 7] {
    dict incr votes [lindex $entry 1]
  }
  set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [$inst findITerm CLK] connect $net
}
utl::info FLW 948 "[llength $spare_flops] spare flops clocked from the registers around them"

# The port that clocks a register, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 920 "No clock port found for [$inst getName]"
}

# True where a register captures an input port through buffers, as a synchronizer's first stage does
proc captures_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Chains that came stitched with the netlist (flow/scan_replace.tcl) stay as they are. Spare flops that
# the spare step adds to such a netlist go into the chain of the nearest scan flop on their clock, just
# ahead of it.
set stitched 0
set unchained {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} {
    continue
  }
  if {[$data getNet] ne "NULL"} {
    incr stitched
  } else {
    lappend unchained $inst
  }
}
if {$stitched > 0} {
  foreach spare $unchained {
    set clock [clock_source $spare]
    lassign [$spare getLocation] x y
    set next ""
    foreach inst [$block getInsts] {
      set data [$inst findITerm SCD]
      if {$data eq "NULL" || [$data getNet] eq "NULL" || [string match spare_* [$inst getName]] ||
          [clock_source $inst] ne $clock} {
        continue
      }
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$next eq "" || $distance < $next_distance} {
        set next $inst
        set next_distance $distance
      }
    }
    set data [$next findITerm SCD]
    [$spare findITerm SCD] connect [$data getNet]
    $data disconnect
    set output [odb::dbNet_create $block "[$spare getName]_scan_q"]
    [$spare findITerm Q] connect $output
    $data connect $output
  }
  utl::info FLW 926 "$stitched scan flops are stitched already, the chains stay, [llength $unchained] spare flops joined them"
  return
}

# Scan flops by clock, each with its place
set flops(clk_core) {}
set flops(clk_reg) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_source $inst]
  if {![info exists flops($clock)]} {
    utl::error FLW 921 "[$inst getName] is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

# Serpentine order through bands 50 um tall, so that each chain stays in one area
proc serpentine {entries} {
  set band [ord::microns_to_dbu 50]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Chain 7 on clk_reg, chains 0 to 6 sharing the clk_core flops in equal runs
set chains {}
set core [serpentine $flops(clk_core)]
set length [expr {([llength $core] + 6) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [serpentine $flops(clk_reg)]

# No chain ends on a synchronizer's first stage, since scan_out would then load it
proc settle_end {chain} {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![captures_port [lindex $chain $last]]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 922 "A chain holds only first stages of synchronizers"
  }
  set tail [lindex $chain $last]
  return [concat [lreplace $chain $last $last] [list $tail]]
}

# Port buffers. The scan ports are unconnected when the flow buffers the ports, so each one gets its
# own buffer here, placed at the core's edge next to its pin and legalized with the rest.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
proc scan_port_buffer {block master port} {
  set core_area [$block getCoreArea]
  set box [$port getBBox]
  set margin [ord::microns_to_dbu 10]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin] + $margin), [$core_area xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin] + $margin), [$core_area yMax] - $margin)}]
  set name [string map {[ _ ] {}} [$port getName]]_buffer
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch
set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    utl::error FLW 923 "Scan chain $index is empty"
  }
  set chain [settle_end $chain]
  set port [$block findBTerm "scan_in\[$index\]"]
  set buffer [scan_port_buffer $block $port_buffer $port]
  set input [$port getNet]
  if {$input eq "NULL"} {
    set input [odb::dbNet_create $block [$port getName]]
    $port connect $input
  }
  [$buffer findITerm A] connect $input
  set data [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm X] connect $data
  foreach inst $chain {
    [$inst findITerm SCD] connect $data
    set output [$inst findITerm Q]
    set data [$output getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $data
    }
  }

  # scan_out moves from its tie cell, and buffers, to a buffer on the last flop's output
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  set buffer [scan_port_buffer $block $port_buffer $port]
  [$buffer findITerm A] connect $data
  set data [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm X] connect $data
  $port connect $data
  while {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    set driver [$old getFirstOutput]
    set next "NULL"
    if {$driver ne "NULL"} {
      set gate [$driver getInst]
      set input [$gate findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
        $input disconnect
      }
      odb::dbInst_destroy $gate
    }
    odb::dbNet_destroy $old
    set old $next
  }
  utl::info FLW 924 "Scan chain $index: [llength $chain] flops, ends on [[lindex $chain end] getName]"
  incr index
}
