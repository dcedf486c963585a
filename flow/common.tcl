# Shared set-up of the flow stages

source flow/settings/flow.tcl

# options that only the layout tool takes, from the tool's own folder
array set tool_options {cts {} repair_design {}}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the libraries of the given corners and the previous stage, then the
# constraints of each mode, with a timing scene for each mode and corner.
proc load_stage {database corners {modes func}} {
  global corner_libs
  set libs {}
  foreach corner $corners {
    lappend libs {*}$corner_libs($corner)
  }
  foreach lib $libs {
    if {![info exists read($lib)]} {
      read_liberty $lib
      set read($lib) 1
    }
  }
  read_db $database
  foreach mode $modes {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
  }
  set_mode [lindex $modes 0]
}

# Return the flops that the scan step swaps: plain flops on the scan clocks.
proc scan_flops {} {
  global scan
  set twins [dict create {*}$scan(flop_twins)]
  set found {}
  foreach pin [all_registers -clock [get_clocks $scan(clocks)] -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $twins [regsub {_ASAP7_75t_.*$} $master ""]]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

# Return the scan twin of a flop master.
proc scan_twin {master_name} {
  global scan
  set twins [dict create {*}$scan(flop_twins)]
  regexp {^(.*)(_ASAP7_75t_.*)$} $master_name -> base suffix
  return [dict get $twins $base]$suffix
}
