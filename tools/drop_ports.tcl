# =============================================================================
# drop_ports.tcl : make output ports of a netlist's top inner wires
# =============================================================================

set top   [lindex $argv 0]
set ports [lrange $argv 1 end]
set text  [read stdin]

if {![regexp -indices -- "module\\s+\\\\?$top\\s*\\(" $text start]} {
    puts stderr "drop_ports: no module $top"
    exit 1
}
set header_end [string first ";" $text [lindex $start 1]]
set body_end   [string first "endmodule" $text $header_end]
set header [string range $text [lindex $start 0] $header_end]
set body   [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

# The netlist writers list port names in the header and declare them below.
foreach port $ports {
    set name [string map {[ \\[ ] \\] . \\.} $port]
    if {![regsub -- "(\[(,\])\\s*$name\\s*(?=\[,)\])" $header {\1} header]} {
        puts stderr "drop_ports: $port is not in the header of $top"
        exit 1
    }
    if {![regsub -- "output(\\s+wire)?(\\s*\\\[\[^\\\]\]*\\\])?(\\s+)$name\\s*;" $body "wire\\2\\3$port;" body]} {
        puts stderr "drop_ports: $port is not declared as an output of $top"
        exit 1
    }
}
regsub -all -- {,(\s*)(?=[,)])} $header {\1} header
regsub -- {\((\s*),} $header {(\1} header

puts -nonewline [string range $text 0 [expr {[lindex $start 0] - 1}]]
puts -nonewline $header
puts -nonewline $body
puts -nonewline [string range $text $body_end end]
