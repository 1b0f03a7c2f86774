# Start netlist of the narrow outline, from the freeze outline's final database
#
# Every buffer and delay cell goes, whatever added it (trees, clock roots, port, scan port, repair,
# hold and ECO buffers), and so do the trees' dummy loads, antenna diodes and fill. Logic cells keep
# the sizes that the freeze repairs gave them, and the scan chains, clock gates and tie cells stay.
# A buffer between two ports is left to the floorplan's buffer removal, as in the freeze flow.
# Spare cells (spare_*) all stay, open outputs and diodes too, so that both outlines carry one set.

foreach name {UPWELL_START_ODB UPWELL_NETLIST} {
  if {![info exists ::env($name)]} {
    utl::error FLW 950 "$name is not set"
  }
}
read_db $::env(UPWELL_START_ODB)
set block [ord::get_db_block]

proc has_port {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Loads of a net other than the given pin
proc other_terms {net skip} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip} {
      incr count
    }
  }
  return $count
}

proc count_removed {kind inst} {
  global removed
  regsub -all {[0-9]+} [$inst getName] N stem
  dict incr removed "$kind [[$inst getMaster] getName] [string trimleft $stem \\]"
}

set removed [dict create]
set kept_buffers {}

# Physical cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP} || [string match sg13g2_decap_* [$master getName]]} {
    count_removed physical $inst
    odb::dbInst_destroy $inst
  }
}

# Buffers and delay cells. The net that keeps the loads is the one on a port, else the buffer's input
# net, so that port nets and the synthesized net names stay.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_dlygate* $master_name]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {$input_net eq "NULL"} {
    utl::error FLW 951 "Buffer [$inst getName] has no input net"
  }
  if {$output_net ne "NULL" && [has_port $input_net] && [has_port $output_net]} {
    lappend kept_buffers [$inst getName]
    continue
  }
  count_removed buffer $inst
  if {$output_net eq "NULL" || [other_terms $output_net $output] == 0} {
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    continue
  }
  if {[has_port $output_net]} {
    set keep $output_net
    set drop $input_net
    set skip $input
  } else {
    set keep $input_net
    set drop $output_net
    set skip $output
  }
  odb::dbInst_destroy $inst
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  foreach port [$drop getBTerms] {
    $port disconnect
    $port connect $keep
  }
  odb::dbNet_destroy $drop
}

# Dummy loads of the clock tree: inverters that drive nothing
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [other_terms $net $output] == 0} {
    count_removed load $inst
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Summary by kind, master and instance name
set total 0
foreach key [lsort [dict keys $removed]] {
  puts [format "removed %6d %s" [dict get $removed $key] $key]
  incr total [dict get $removed $key]
}
utl::info FLW 952 "$total cells removed, [llength [$block getInsts]] kept"
if {[llength $kept_buffers] > 0} {
  utl::warn FLW 953 "[llength $kept_buffers] buffers between two ports kept: [join $kept_buffers]"
}

# What stays, by master
set kept [dict create]
foreach inst [$block getInsts] {
  dict incr kept [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $kept]] {
  puts [format "kept %6d %s" [dict get $kept $master] $master]
}

write_verilog $::env(UPWELL_NETLIST)
