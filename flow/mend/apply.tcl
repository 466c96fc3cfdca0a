# MEND: EDITS
# The commands of an edit script that flow/mend/mend.py writes, on the open database. Each stops the session
# when what it names is not there.
proc mend_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "mend: no cell $name" }
  return $inst
}

proc mend_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "mend: no net $name" }
  return $net
}

proc mend_cell {name master x y} {
  set m [[ord::get_db] findMaster $master]
  if {$m eq "NULL"} { error "mend: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $m $name]
  $inst setLocation [expr {$x - [$m getWidth] / 2}] [expr {$y - [$m getHeight] / 2}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  dict set ::mend_touched_cells $name 1
}

proc mend_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
  dict set ::mend_touched_nets $name 1
}

proc mend_connect {inst pin net} {
  set iterm [[mend_find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "mend: no pin $inst/$pin" }
  $iterm connect [mend_find_net $net]
  dict set ::mend_touched_nets $net 1
}

proc mend_disconnect {inst pin} {
  set iterm [[mend_find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "mend: $inst/$pin is not connected" }
  dict set ::mend_touched_nets [[$iterm getNet] getName] 1
  $iterm disconnect
}

proc mend_remove {inst} {
  set cell [mend_find_inst $inst]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::mend_touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $cell
}

# Applies an edit script; returns the names of the nets it touched that still exist. Nets left with no pin are
# removed.
proc mend_apply {path} {
  set ::mend_touched_cells [dict create]
  set ::mend_touched_nets [dict create]
  source $path
  set block [ord::get_db_block]
  set nets {}
  foreach name [dict keys $::mend_touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    lappend nets $net
  }
  puts "mend: [dict size $::mend_touched_cells] cells added, [llength $nets] nets to route again"
  return $nets
}
