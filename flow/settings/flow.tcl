# Flow settings, by stage

foreach stage {platform floorplan grid scan place cts route finish} {
  source [file join [file dirname [info script]] $stage.tcl]
}
