# Picture of a layout from its DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Microns a pixel; a coarser one keeps a picture for a record small.
set resolution 0.05
if { [info exists ::env(RESOLUTION)] } {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
