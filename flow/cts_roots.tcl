# Clock entry points
#
# clk_core comes down the gap between b0 and b1 and clk_reg down the lane between line0 and b0. Each
# gets a root buffer below its pin, 20 um under the north macros' row, where the gap opens into the
# loop channel, so that both trees start from the plan's entry points and not from wherever the
# port's wire first meets a sink. The tree builder then sees the buffer's output as the clock net.

set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]

proc find_macro {master part} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$part*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "[llength $found] instances of $master match *$part*, expected one"
  }
  return [lindex $found 0]
}
set b0 [[find_macro RM_IHPSG13_2P_1024x32_c2_bm_bist b0] getBBox]

proc insert_root {clock y} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set x [[$port getBBox] xCenter]
  set port_net [$port getNet]
  set tree_net [odb::dbNet_create $block ${clock}_root]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set inst [odb::dbInst_create $block $::root_master ${clock}_root_buffer]
  [$inst findITerm A] connect $port_net
  [$inst findITerm X] connect $tree_net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  utl::info FLW 912 "Root buffer of $clock at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}
set ::root_master $root_master

set below [expr {[$b0 yMin] - [ord::microns_to_dbu 20.0]}]
insert_root clk_core $below
insert_root clk_reg $below
global_connect

# Clock gates beside their registers
#
# The placer puts each clock gate near its enable logic, which left the packer's gate 800 um from its
# registers, with the gated branch of the tree spanning the distance. Each gate now moves to the
# middle of its registers before the tree is built.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
detailed_placement

# SRAM clock pins off the tree builder's nets
#
# The builder gives the macros a tree of their own and then balances it against the registers' tree
# with chains of delay buffers, which put the state macros' clock 0.3 ns after the latest register
# and over the insertion delay limit. The macros' clock pins are taken off here and joined to the
# registers' tree after it is built, in flow/cts.tcl.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 913 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree builder's nets"
