#!/usr/bin/env tclsh
# tclsh scripts/strip_ports.tcl NETLIST MODULE PORT OUTPUT
# Writes a copy of a flat netlist in which output PORT of MODULE is an inner
# wire, for an equivalence check that leaves the scan outputs out.
lassign $argv netlist module port output

set in [open $netlist]
set text [read $in]
close $in

set header_pattern "module [string map {. \\.} $module] \\(\[^;\]*;"
if {![regexp -indices $header_pattern $text header]} {
  error "strip_ports: no module $module in $netlist"
}
set old_header [string range $text {*}$header]
set names [lmap name [split [string range $old_header [expr {[string first ( $old_header] + 1}] end-2] ,] {string trim $name}]
if {$port ni $names} {
  error "strip_ports: $module has no port $port"
}
set names [lsearch -all -inline -not -exact $names $port]
set new_header "module $module ([join $names ",\n    "]);"
set text [string replace $text {*}$header $new_header]

set count [regsub -line "^(\\s*)output((\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;)" $text {\1wire\2} text]
if {$count != 1} {
  error "strip_ports: found $count declarations of output $port"
}

set out [open $output w]
puts -nonewline $out $text
close $out
