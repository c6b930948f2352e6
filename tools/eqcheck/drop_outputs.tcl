# ============================================================================
# drop_outputs.tcl
# Copy of a netlist with some outputs taken off
# ============================================================================

# Words: netlist in, netlist out, then the output ports to take off. Each port
# leaves the header, and its declaration becomes a wire, so its drivers stay
# and read nothing.
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

foreach port $ports {
  if { ![regsub "\[ \t\n\]*,\[ \t\n\]*\\\\?$port\\M" $header {} header] } {
    puts stderr "drop_outputs: $port is not in the header of $source"
    exit 1
  }
  if { ![regsub -line "^(\[ \t\]*)output(\[ \t\]+(\\\[\[0-9:\]+\\\]\[ \t\]*)?$port\[ \t\]*;)" $body {\1wire\2} body] } {
    puts stderr "drop_outputs: no output declaration of $port in $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
