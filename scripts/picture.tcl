# Layout picture from a stage's DEF (openroad -exit)

source flow/settings/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution $::env(RESOLUTION) $::env(PNG)
