# Copies a flat netlist with some ports of its top turned into plain wires.
# Usage: tclsh remove_ports.tcl SOURCE TARGET TOP PORT..

lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices "module\\s+\\\\?${top}\\s*\\((\[^;\]*)\\)\\s*;" $text -> list]} {
  puts stderr "remove_ports: no module $top in $source"
  exit 1
}
set names {}
foreach name [split [string range $text {*}$list] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set text [string replace $text {*}$list [join $names ", "]]

foreach port $ports {
  set pattern "(input|output|inout)(\\s+\\\[\[^\\\]\]*\\\])?\\s+${port}\\s*;"
  if {![regsub $pattern $text "wire\\2 ${port};" text]} {
    puts stderr "remove_ports: no port $port in $source"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
