set module [lindex $argv 0]
set ports [lrange $argv 1 end]
set text [read stdin]

# MODULE HEADER
if {![regexp -indices "module\\s+$module\\s*\\((\[^;\]*)\\)\\s*;" $text header names]} {
  puts stderr "drop_ports: no module $module"
  exit 1
}
set kept {}
set dropped {}
foreach name [split [string range $text {*}$names] ,] {
  set name [string trim $name]
  if {$name in $ports} {
    lappend dropped $name
  } else {
    lappend kept $name
  }
}
if {[llength $dropped] != [llength $ports]} {
  puts stderr "drop_ports: $module lacks some of $ports"
  exit 1
}
set body [string range $text [expr {[lindex $header 1] + 1}] end]
set text "[string range $text 0 [expr {[lindex $names 0] - 1}]][join $kept {, }]);"

# DECLARATIONS
# Each dropped output becomes an inner wire, so its driver stays and nothing outside sees it.
foreach port $ports {
  if {![regsub "\\moutput(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {wire\1} body]} {
    puts stderr "drop_ports: no output declaration of $port"
    exit 1
  }
}
puts -nonewline "$text$body"
