# Layout picture from a stage's DEF (openroad -exit)

source flow/settings/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Leave out the supply nets, which cover the core, and show the cell
# density in their place.
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Heat\ Maps/Placement\ Density true} \
  $::env(PNG)
puts "picture: $::env(PNG) from $::env(DEF)"
