# Picture of a routed database: CHECK_ODB into PICTURE, the whole die or PICTURE_AREA (x0 y0 x1 y1 in
# um), at PICTURE_RESOLUTION um a pixel
read_db $::env(CHECK_ODB)

set options {}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
puts "picture: $::env(PICTURE)"
