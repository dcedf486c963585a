# Finishing settings

# Fill of every threshold flavour, since a gap takes the flavour of its
# neighbours' implant.
set finish(fill_cells) {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend finish(fill_cells) ${cell}_ASAP7_75t_$flavour
  }
}
set finish(corners) {ss tt ff}
