# Spare groups, created in a netlist that has none and placed on the outline's grid
source $::env(FLOW_DIR)/spare_plan.tcl
set block [ord::get_db_block]
set places [spare_grid $block]
set groups [spare_groups $block]
set mix [spare_mix]

# New set, one group on each grid point. Flop clocks, scan enables and scan data come with the scan
# hooks (flow/scan_replace.tcl, flow/scan_stitch.tcl).
if {[dict size $groups] == 0} {
  for {set group 0} {$group < [llength $places]} {incr group} {
    set low [odb::dbNet_create $block [spare_name $group low]]
    set high [odb::dbNet_create $block [spare_name $group high]]
    dict for {role master} $mix {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [spare_name $group $role]]
      dict lappend groups $group $inst
      switch -glob $role {
        tielo { [$inst findITerm L_LO] connect $low }
        tiehi { [$inst findITerm L_HI] connect $high }
        flop* {
          [$inst findITerm D] connect $low
          [$inst findITerm RESET_B] connect $high
        }
        diode* {}
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
      }
    }
  }
  utl::info FLW 942 "[llength $places] spare groups created"
}

# A set from the netlist must fill the grid with full groups
if {[dict size $groups] != [llength $places]} {
  utl::error FLW 943 "[dict size $groups] spare groups in the netlist, [llength $places] places on the grid"
}
dict for {group insts} $groups {
  set found [dict create]
  foreach inst $insts {
    dict set found [lindex [spare_role $inst] 1] [[$inst getMaster] getName]
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $mix]} {
    utl::error FLW 944 "Spare group $group holds [dict size $found] cells, not the full mix"
  }
}

# Supplies, connected here since global_connect passes over dont_touch cells (ODB-0383). A dont_touch
# pin can't be connected either (ODB-0369), so the mark comes off until the cells are placed below.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  set supply($type) $net
}
dict for {group insts} $groups {
  foreach inst $insts {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        $iterm connect $supply($type)
      }
    }
  }
}

# Places, rows by rows
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
foreach group [lsort -integer [dict keys $groups]] {
  lassign [lindex $places $group] x0 y0
  set y $y0
  foreach row $::spare_rows {
    set x $x0
    foreach {role master} $row {
      set inst [$block findInst [spare_name $group $role]]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch [spare_kept $role]
      incr x [[$inst getMaster] getWidth]
    }
    incr y $height
  }
  puts [format "spare group %02d at (%.2f, %.2f)" $group [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}
utl::info FLW 945 "[dict size $groups] spare groups placed"
