# Writes a copy of a routed database (CHECK_ODB) with one spare fault (SPOIL): the XOR gate of group 5
# removed, or the output of its first NAND gate taken into use on the input of a logic gate nearby
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
switch $::env(SPOIL) {
  missing {
    set inst [$block findInst spare_05_xor]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  connected {
    set spare [$block findInst spare_05_nand0]
    lassign [$spare getLocation] x y
    set best ""
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || ![string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set net [odb::dbNet_create $block spare_05_nand0_used]
    $spare setDoNotTouch 0
    [$spare findITerm Y] connect $net
    set input [$best findITerm A]
    $input disconnect
    $input connect $net
    $spare setDoNotTouch 1
    puts "spare_05_nand0/Y now drives [$best getName]/A"
  }
}
write_db $::env(SPOILED_ODB)
