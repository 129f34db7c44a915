# Copies a flat netlist without its spare cells (instances spare_*). The
# nets that spare flops drive read 0 instead; they reach only scan inputs
# and scan_out, which equivalence holds or takes off.
# Usage: tclsh remove_spares.tcl SOURCE TARGET

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set kept {}
set removed 0
set tied {}
set position 0
set pattern {\n\s*(\w+)\s+(\\?spare_\S*)\s*\(([^;]*)\);}
while {[regexp -indices -start $position $pattern $text match cell name pins]} {
  lassign $match start end
  append kept [string range $text $position [expr {$start - 1}]]
  set cell_name [string range $text {*}$cell]
  set pin_text [string range $text {*}$pins]
  if {[string match SDF* $cell_name]} {
    if {![regexp {\.QN\(([^()\s]+)\)} $pin_text -> net]} {
      puts stderr "remove_spares: spare flop [string range $text {*}$name] has no QN net"
      exit 1
    }
    lappend tied $net
  }
  incr removed
  set position [expr {$end + 1}]
}
append kept [string range $text $position end]

if {$removed == 0} {
  puts "remove_spares: no spare cells in $source"
}
set assigns ""
foreach net $tied {
  append assigns " assign $net = 1'b0;\n"
}
if {![regsub {\nendmodule\s*$} $kept "\n$assigns\nendmodule\n" kept] && $assigns ne ""} {
  puts stderr "remove_spares: no endmodule at the end of $source"
  exit 1
}

set file [open $target w]
puts -nonewline $file $kept
close $file
puts "remove_spares: $removed spare cells removed, [llength $tied] flop outputs tied to 0"
