set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

# The pads are boxes in the comparison, so an input port held low does not reach the logic behind
# its pad. The net behind the pad is tied low instead, in both compared designs alike.
set ties ""
foreach port [lrange $argv 1 end] {
  if {![regexp -indices "sg13g2_IOPadIn\\s+u_pad_$port\\s*\\((\[^;\]*)\\);" $text whole body]} {
    error "no pad for $port in $netlist"
  }
  set pins [string range $text {*}$body]
  if {![regexp {\.p2c\(\s*([^()]*?)\s*\)} $pins -> net]} {
    error "the pad of $port drives nothing in $netlist"
  }
  set pins [regsub {\.p2c\([^()]*\)} $pins ".p2c(${port}_pad_open)"]
  set text [string replace $text {*}$body $pins]
  set first [lindex $whole 0]
  set text "[string range $text 0 $first-1]wire ${port}_pad_open;\n[string range $text $first end]"
  append ties "assign $net = 1'b0;\n"
}

set end [string last endmodule $text]
set text "[string range $text 0 $end-1]${ties}[string range $text $end end]"

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "held low behind their pads in $netlist: [lrange $argv 1 end]"
