source [file join [file dirname [info script]] own_setup.tcl]

# One extraction a level serves every corner, since the kit has a single set of rules.
own_run parasitics {
  set level [own_env OWN_LEVEL]
  set ::own_name $level
  set spef [own_env OWN_SPEF]
  own_read_layout $level [own_env OWN_DEF]
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired == 0} {
    error "[own_env OWN_DEF] has no routed signal nets"
  }
  extract_parasitics -ext_model_file [own_file $::own_kit/rcx_patterns.rules]
  file mkdir [file dirname $spef]
  write_spef $spef.new
  file rename -force $spef.new $spef
  own_item 1 $level "$wired routed nets extracted into $spef"
}
