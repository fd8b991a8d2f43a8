read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF_FILE)

# Cells, macros, pins and fences; the power grid and the rows would hide them. On a
# routed layout the signal wires would hide the cells too, so only the clock nets are
# drawn there.
set resolution 0.2
if {[info exists env(IMAGE_RESOLUTION)]} {
  set resolution $env(IMAGE_RESOLUTION)
}
set signals true
if {[info exists env(IMAGE_SIGNALS)]} {
  set signals $env(IMAGE_SIGNALS)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signals] \
  -display_option {Misc/Regions true} \
  $env(IMAGE_FILE)
