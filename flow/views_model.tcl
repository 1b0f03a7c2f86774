# Liberty timing model or mode SDC of a routed database at one corner, in a session of its own

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set name [[ord::get_db_block] getName]

# Budgets count from the mean arrival through the built tree, as in sign-off
set ::clock_tree_built 1

# Mode SDC as OpenSTA reads it, with the budgets' reference pins resolved
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  source constraints/$mode.sdc
  write_sdc -no_timestamp -digits 4 $out/${name}_$mode.sdc
  puts "views: wrote ${name}_$mode.sdc"
  exit
}

# Function mode without the driving cells. write_timing_model folds a port's driving cell into every
# arc from that port, so the clock ports' cells would reach every setup and clock-to-output figure and
# the chip's own drivers would count twice. The stub drops them while the mode's files are read.
rename set_driving_cell views_set_driving_cell
set ::views_dropped 0
proc set_driving_cell {args} {
  incr ::views_dropped
}
source constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {!$::views_dropped} {
  puts "ERROR: constraints/func.sdc set no driving cell, so the stub dropped nothing"
  exit 1
}
puts "views: dropped $::views_dropped set_driving_cell commands"

set_propagated_clock [all_clocks]
set model $out/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $model

# The writer gives the supply ports as plain inputs. They are turned into pg_pin groups on the
# library's voltage map, so that a netlist without supplies still matches the model's pins.
set file [open $model]
set text [read $file]
close $file
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);$} $text line voltage]} {
  puts "ERROR: $model gives no nominal voltage"
  exit 1
}
set supplies {}
foreach port [[ord::get_db_block] getBTerms] {
  set type [$port getSigType]
  if {$type in {POWER GROUND}} {
    lappend supplies [$port getName] $type
  }
}
set map {}
foreach {supply type} $supplies {
  set pattern "\n(\\s*)pin\\(\"$supply\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0.\]+;\n\\s*\\}"
  set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set replacement "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $role;\n\\1}"
  if {[regsub $pattern $text $replacement text] != 1} {
    puts "ERROR: $model has no plain input pin $supply to turn into a supply pin"
    exit 1
  }
  append map "  voltage_map ($supply, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
set text [string map [list "$line\n" "$line\n$map"] $text]
set file [open $model w]
puts -nonewline $file $text
close $file
puts "views: wrote ${name}_$corner.lib with the supply pins [dict keys $supplies]"
