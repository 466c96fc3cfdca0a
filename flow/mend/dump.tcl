# MEND: CONNECTIVITY DUMP
# Writes the open database's cells and pins for flow/mend/mend.py, one line a pin:
#   pin INSTANCE MASTER PIN NET in|out X Y
# and one line a port: port NAME NET. X and Y are the cell's centre in database units. Fill, taps and
# unconnected pins are left out; supply pins too.
proc mend_dump {path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  puts $channel "units [$block getDbUnitsPerMicron]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [$inst getName]
    set master_name [$master getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set dir [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      puts $channel "pin $name $master_name [[$iterm getMTerm] getName] [$net getName] $dir $x $y"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $channel "port [$bterm getName] [$net getName] [string tolower [$bterm getIoType]]"
  }
  close $channel
}
