# BIST select

# find the select flops, one or more in each macro wrapper
set select_cells [get_cells -hierarchical *.select_q*]
set select_wrappers [lsort -unique [lmap cell $select_cells { regsub {\.select_q.*$} [get_full_name $cell] "" }]]
if {[llength $select_wrappers] != 24} {
  error "bist_select.sdc: found select flops in [llength $select_wrappers] wrappers, expected 24"
}

# A flop that has only QN holds the select inverted there.
foreach select_cell $select_cells {
  foreach select_pin [get_pins -of_objects $select_cell -filter "direction == output"] {
    set pin_value [expr {[string match */QN [get_full_name $select_pin]] ? !$bist_select : $bist_select}]
    # Each wrapper's select flops hold the mode's value, so only one side of
    # the macro input muxes is timed in this mode.
    set_case_analysis $pin_value $select_pin
  }
}
