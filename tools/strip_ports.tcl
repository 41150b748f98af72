# Copy of a flat netlist without some of its top's ports: tclsh tools/strip_ports.tcl IN OUT PORT..
# Cells that drove a removed port are kept with that pin left open.

lassign $argv source_file target_file
set ports [lrange $argv 2 end]
if {$target_file eq "" || ![llength $ports]} {
  error "usage: tclsh tools/strip_ports.tcl IN OUT PORT.."
}

set file [open $source_file]
set text [read $file]
close $file

# Each pattern with its replacement; @PORT@ stands for the port's name
set edits {
  {([(,]\s*)@PORT@\s*,\s*} {\1}
  {\s*,\s*@PORT@\s*\)\s*;} {);}
  {\n\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?@PORT@\s*;} {}
  {(\.[A-Za-z_][A-Za-z0-9_]*\s*)\(\s*@PORT@(\s*\[[0-9]+\])?\s*\)} {\1()}
  {\n\s*assign\s+@PORT@(\s*\[[0-9]+\])?\s*=[^;]*;} {}
}

foreach port $ports {
  set removed 0
  foreach {pattern replacement} $edits {
    incr removed [regsub -all [string map [list @PORT@ $port] $pattern] $text $replacement text]
  }
  if {[regexp [string map [list @PORT@ $port] {[^A-Za-z0-9_$\\]@PORT@[^A-Za-z0-9_$]}] $text]} {
    error "strip_ports: $port is still named in the copy"
  }
  if {$removed < 2} {
    error "strip_ports: $port is not a port of $source_file"
  }
  puts "strip_ports: $port removed at $removed places"
}

set file [open $target_file w]
puts -nonewline $file $text
close $file
