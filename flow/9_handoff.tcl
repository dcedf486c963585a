# Stage 9: layout, netlist, abstract and parasitics for hand-off

source flow/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set top [$block getName]
puts "handoff: $top from $::env(HANDOFF_DB)"

# Scan stitching moves each scan_out port onto a net of its own, and the
# net that the port had keeps the port's name. Rename such nets here, or the
# netlist writer renames them alone and the netlist no longer matches the
# DEF and SPEF.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$bterm getNet] eq "NULL" || [$net getId] == [[$bterm getNet] getId]} continue
  set new_name net_[regsub -all {[][]} $name _]
  if {[$block findNet $new_name] ne "NULL"} {
    error "handoff: cannot rename net $name, $new_name is taken"
  }
  $net rename $new_name
  puts "handoff: net $name renamed $new_name"
}

# database for the constraint and timing sessions
write_db $work_dir/handoff.odb

# layout
write_def $handoff_dir/$top.def

# netlist without the cells that hold no logic (taps, fill, decaps)
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
  if {[llength $signals] == 0} {
    dict set physical [$master getName] 1
  }
}
set physical [dict keys $physical]
write_verilog -remove_cells $physical $handoff_dir/$top.v
puts "handoff: netlist without [llength $physical] masters that hold no logic"

# abstract, each used layer blocked over the whole block
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

# Return the chain cells whose scan input a net reaches through buffers and
# inverters, and the output ports that it reaches.
set lockup_master [regsub {_ASAP7_75t_.*$} $scan(lockup_cell) ""]
proc chain_next {net} {
  global lockup_master
  set cells {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set inputs {}
      set outputs {}
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend inputs $mterm }
        if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs $mterm }
      }
      set output NULL
      if {[llength $outputs] == 1} {
        set output [[$inst findITerm [[lindex $outputs 0] getName]] getNet]
      }
      if {$pin eq "SI"} {
        lappend cells [list [$inst getName] flop $output]
      } elseif {[regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""] eq $lockup_master && $pin eq "D"} {
        lappend cells [list [$inst getName] lockup $output]
      } elseif {[llength $inputs] == 1 && $output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return [list $cells $ports]
}

# trace each chain from scan_in to scan_out
set traced {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {1} {
    lassign [chain_next $net] cells ports
    if {[llength $cells] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        error "handoff: chain $chain ends after $position cells without reaching scan_out\[$chain\]"
      }
      break
    }
    if {[llength $cells] > 1} {
      error "handoff: chain $chain forks after $position cells, into [lmap cell $cells { lindex $cell 0 }]"
    }
    lassign [lindex $cells 0] name kind net
    lappend traced "$chain $position $name $kind"
    if {$net eq "NULL"} {
      error "handoff: chain $chain stops at the open output of $name"
    }
    incr position
  }
}
puts "handoff: traced $scan(chains) scan chains, [llength $traced] cells"

# Hold the flow's chain file to the traced chains, since it is written at
# placement and would go stale if the database came from another run.
set chains_path $::env(HANDOFF_CHAINS)
set file [open $chains_path]
set listed {}
set lines {}
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  lappend lines $line
  lappend listed [join [lrange [split $line " "] 0 3] " "]
}
close $file
for {set index 0} {$index < max([llength $listed], [llength $traced])} {incr index} {
  if {[lindex $listed $index] ne [lindex $traced $index]} {
    error "handoff: $chains_path does not match the database at line [expr {$index + 2}]: it lists '[lindex $listed $index]', the database has '[lindex $traced $index]'"
  }
}

# copy the chain file with a title
set file [open $handoff_dir/$top.scan_chains.txt w]
puts $file "# $top scan chains, from scan_in\[n\] to scan_out\[n\]"
puts $file "# shift clk and clk_reg from one tester clock; in capture, pulse them in separate tester cycles, clk first"
puts $file "# chain position instance kind clock"
puts $file [join $lines \n]
close $file
puts "handoff: chain file matches the database"

# The kit's extraction rules hold one model, so every corner gets the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner $finish(corners) {
  write_spef $handoff_dir/${top}_$corner.spef
}
