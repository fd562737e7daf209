# A placed layout with every logic cell moved to its SLVT twin, which the
# floorplan check must refuse.
lassign $argv source target
set input [open $source]
set output [open $target w]
set swapped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*- \S+ (\S+)_ASAP7_75t_(R|L) } $line -> cell] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr swapped [regsub {_ASAP7_75t_(R|L) } $line {_ASAP7_75t_SL } line]
  }
  puts $output $line
}
close $input
close $output
if {!$swapped} {
  puts stderr "no RVT or LVT cell found in $source"
  exit 1
}
