# Pins of the hand-off views of one outline (VIEWS_OUT) against each other, run from the repository root

set out $::env(VIEWS_OUT)
set name upwell_grd
set corners {slow typical fast}
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach file [list $out/$name.lef $out/$name.v $out/${name}_power.v $out/${name}_pins.txt \
    {*}[lmap corner $corners {string cat $out/${name}_$corner.lib}]] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
if {[llength $failures]} {
  puts "check_views: FAIL"
  exit 1
}

# Each view is kept as signal pins {name direction}, buses {name msb lsb} and supplies {name type}
proc add_pin {view pin direction} {
  global pins bits
  lappend pins($view) [list $pin $direction]
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> bus bit]} {
    lappend bits($view,$bus) $bit
  }
}

# Buses from bit names, for views that list bits alone
proc buses_from_bits {view} {
  global bits
  set found {}
  foreach key [array names bits $view,*] {
    set bus [lindex [split $key ,] 1]
    set sorted [lsort -integer -unique $bits($key)]
    set msb [lindex $sorted end]
    set lsb [lindex $sorted 0]
    if {[llength $sorted] != $msb - $lsb + 1 || [llength $sorted] != [llength $bits($key)]} {
      fail "$view: bus $bus has the bits [lsort -integer $bits($key)], not one each of a range"
    }
    lappend found [list $bus $msb $lsb]
  }
  return $found
}

# Netlists
proc read_netlist {view file} {
  global buses supplies
  set buses($view) {}
  set supplies($view) {}
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set start [lsearch -regexp $lines {^module \w+ \(}]
  set end [lsearch -start $start -regexp $lines {\);$}]
  set blank [lsearch -start $end -exact $lines ""]
  if {$start < 0 || $end < 0 || $blank < 0} {
    fail "$view: no module header in $file"
    return
  }
  set header [join [lrange $lines $start $end] " "]
  regsub {^module \w+ \(} $header "" header
  set declarations [lrange $lines [expr {$end + 1}] [expr {$blank - 1}]]
  set count 0
  foreach line $declarations {
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction msb lsb port]} {
      fail "$view: unparsed declaration in $file: $line"
      continue
    }
    incr count
    if {$direction eq "inout"} {
      lappend supplies($view) [list $port supply]
    } elseif {$msb eq ""} {
      add_pin $view $port $direction
    } else {
      lappend buses($view) [list $port $msb $lsb]
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        add_pin $view "$port\[$bit\]" $direction
      }
    }
  }
  if {$count != [llength [regexp -all -inline {\w+} $header]]} {
    fail "$view: $count declarations for [llength [regexp -all -inline {\w+} $header]] ports in the header of $file"
  }
}
read_netlist netlist $out/$name.v
read_netlist power_netlist $out/${name}_power.v

# Pin order table
set pins(table) {}
set table [open $out/${name}_pins.txt]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "edge *" $line]} {
    continue
  }
  if {![regexp {^(north|east|south|west)\s+(\d+)\s+(\S+)\s+(input|output|inout)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)$} \
      $line -> edge order pin direction x y layer]} {
    fail "table: unparsed line: $line"
    continue
  }
  if {$order != [incr place($edge)]} {
    fail "table: $pin is number $order on the $edge edge, after number [expr {$place($edge) - 1}]"
  }
  add_pin table $pin $direction
}
close $table
set buses(table) [buses_from_bits table]

# Abstract
read_lef -tech $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $out/$name.lef
set master [[ord::get_db] findMaster $name]
set pins(lef) {}
set supplies(lef) {}
if {$master eq "NULL"} {
  fail "lef: no macro $name"
} else {
  foreach terminal [$master getMTerms] {
    set type [$terminal getSigType]
    if {$type in {POWER GROUND}} {
      lappend supplies(lef) [list [$terminal getName] [string tolower $type]]
    } else {
      add_pin lef [$terminal getName] [string tolower [$terminal getIoType]]
    }
  }
}
set buses(lef) [buses_from_bits lef]

# Timing models
foreach corner $corners {
  set view liberty_$corner
  read_liberty $out/${name}_$corner.lib
  set cell [get_lib_cells -quiet ${name}_$corner/$name]
  set pins($view) {}
  set buses($view) {}
  set supplies($view) {}
  if {![llength $cell]} {
    fail "$view: no cell ${name}_$corner/$name"
    continue
  }
  set ports [[lindex $cell 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_pwr_gnd]} {
      lappend supplies($view) [list [get_name $port] $direction]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      set names {}
      while {[$members has_next]} {
        set member [$members next]
        lappend names [get_name $member]
        add_pin $view [get_name $member] [sta::liberty_port_direction $member]
      }
      $members finish
      regexp {\[(\d+)\]$} [lindex $names 0] -> msb
      regexp {\[(\d+)\]$} [lindex $names end] -> lsb
      lappend buses($view) [list [get_name $port] $msb $lsb]
    } else {
      add_pin $view [get_name $port] $direction
    }
  }
  $ports finish
}

# Every view against the netlist
proc compare {view kind reference} {
  upvar #0 $kind lists
  set theirs [lsort -unique $lists($view)]
  set ours [lsort -unique $lists($reference)]
  if {[llength $theirs] != [llength $lists($view)]} {
    fail "$view: [expr {[llength $lists($view)] - [llength $theirs]}] $kind listed twice"
  }
  set missing {}
  foreach entry $ours {
    if {$entry ni $theirs} {
      lappend missing $entry
    }
  }
  set extra {}
  foreach entry $theirs {
    if {$entry ni $ours} {
      lappend extra $entry
    }
  }
  if {[llength $missing]} {
    fail "$view: [llength $missing] $kind of the $reference missing or different: [join [lrange $missing 0 9] {, }]"
  }
  if {[llength $extra]} {
    fail "$view: [llength $extra] $kind not in the $reference: [join [lrange $extra 0 9] {, }]"
  }
  return [llength $theirs]
}
set views [list power_netlist table lef {*}[lmap corner $corners {string cat liberty_$corner}]]
foreach view $views {
  set signal [compare $view pins netlist]
  set bus [compare $view buses netlist]
  puts "$view: $signal signal pins and $bus buses compared with the netlist"
}

# Supplies: none in the netlist, the same names in the rest, and power or ground where a view says
if {[llength $supplies(netlist)]} {
  fail "netlist: supply ports [join $supplies(netlist)]"
}
set supply_names [lsort [lmap entry $supplies(power_netlist) {lindex $entry 0}]]
if {![llength $supply_names]} {
  fail "power_netlist: no supply ports"
}
foreach view [lrange $views 2 end] {
  set supplies($view) [lsort -index 0 $supplies($view)]
  if {[lmap entry $supplies($view) {lindex $entry 0}] ne $supply_names} {
    fail "$view: supply pins [join $supplies($view) {, }], the netlist with supplies has $supply_names"
  }
  foreach entry $supplies($view) {
    lassign $entry supply type
    if {$type ne [expr {[string match VDD* $supply] ? "power" : "ground"}]} {
      fail "$view: supply pin $supply is $type"
    }
  }
  puts "$view: supply pins [join $supplies($view) {, }]"
}

if {[llength $failures]} {
  puts "check_views: [llength $failures] failures"
  puts "check_views: FAIL"
  exit 1
}
puts "check_views: PASS"
