# Power grid of Metal1 rails, TopMetal1 straps with the block pins and Metal5 over the upright macros

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 stays off the standard cells, since straps there would run beside the rails with nothing to
# meet, and their short stretches between macros were left unconnected. The TopMetal1 offset puts a
# strap of each net across the east strip.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 53.1 -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro masters in the design
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

# The upright macros' Metal4 supply pins run up and down, so Metal5 straps cross them. One strap
# falls within the 47 um band at the pin edge, where most VDD! pins end.
define_pdn_grid -name upright_macros -macro -cells $macro_masters -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid upright_macros -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid upright_macros -layers {Metal4 Metal5}
add_pdn_connect -grid upright_macros -layers {Metal5 TopMetal1}

# In the rotated fifo the Metal4 stripes lie across, parallel to Metal5, so the core's
# TopMetal1 straps cross them instead through Metal4 to TopMetal1 via stacks. TopMetal1 straps of
# the macro grid's own would take the layer over the macro from the core grid and end up as islands.
define_pdn_grid -name turned_macros -macro -cells $macro_masters -orient {R90 R270 MXR90 MYR90} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1}
