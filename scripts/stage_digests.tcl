# Netlist and DEF digests of each stage database in a flow's results folder (DIGEST_RESULTS), written
# to DIGEST_OUT, one line a database: name, instances, netlist digest, DEF digest. Two builds repeat
# where their lines match.

foreach name {DIGEST_RESULTS DIGEST_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set results $::env(DIGEST_RESULTS)

# Stage databases in flow order
set stages {
  1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place
  4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco 5_route 6_1_fill 6_final
}
set present {}
foreach stage $stages {
  if {[file exists $results/$stage.odb]} {
    lappend present $stage
  }
}
if {[llength $present] == 0} {
  puts "FAIL: no stage database in $results"
  exit 1
}

proc file_digest {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Synthesized netlist as written
set lines {}
if {[file exists $results/1_2_yosys.v]} {
  set line [format "%-22s %8s %s %s" 1_2_yosys.v - [file_digest $results/1_2_yosys.v] -]
  puts $line
  lappend lines $line
}

set scratch [file join [file dirname $::env(DIGEST_OUT)] digest_scratch_[pid]]
file mkdir $scratch
foreach stage $present {
  set db [odb::dbDatabase_create]
  set chip [odb::read_db $db $results/$stage.odb]
  if {$chip eq "NULL"} {
    puts "FAIL: $stage.odb can't be read"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set instances [llength [$block getInsts]]

  # The DEF carries placement and wiring, the netlist carries connections
  odb::write_def $block $scratch/$stage.def
  set nets {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    lappend nets "[$inst getName] [[$inst getMaster] getName] [lsort $pins]"
  }
  set handle [open $scratch/$stage.net w]
  puts $handle [join [lsort $nets] \n]
  close $handle

  set line [format "%-22s %8d %s %s" $stage $instances [file_digest $scratch/$stage.net] [file_digest $scratch/$stage.def]]
  puts $line
  lappend lines $line
  file delete $scratch/$stage.def $scratch/$stage.net
  odb::dbDatabase_destroy $db
}
file delete -force $scratch

set handle [open $::env(DIGEST_OUT) w]
puts $handle "# stage instances netlist-sha256 def-sha256 (scripts/stage_digests.tcl)"
puts $handle [join $lines \n]
close $handle
