#!/usr/bin/env tclsh
# ===========================================================================
# strip_port.tcl : netlist copy with one output port made internal
# ===========================================================================

# Usage: tclsh strip_port.tcl NETLIST COPY PORT
# The scan outputs are tied low in the RTL until the chains are stitched,
# so the equivalence check leaves them out of both designs.

lassign $argv source target port

set channel [open $source r]
set text [read $channel]
close $channel

# port list
set later [string map [list @ $port] {,\s*@(?=\s*[,)])}]
set first [string map [list @ $port] {(\(\s*)@\s*,}]
set removed [regsub $later $text {} text]
if {!$removed} {
    set removed [regsub $first $text {\1} text]
}

# declaration
set output [string map [list @ $port] {\moutput(\s+\[[^\]]*\])?\s+@\s*;}]
set declared [regsub $output $text "wire\\1 $port;" text]

if {!$removed || !$declared} {
    puts stderr "strip_port: output $port not found in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
