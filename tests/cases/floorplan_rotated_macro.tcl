# A placed layout with its first store data macro turned by 90 degrees,
# which the floorplan check must refuse.
lassign $argv source target
set input [open $source]
set output [open $target w]
set turned 0
while {[gets $input line] >= 0} {
  if {!$turned && [regexp {^\s*- \S+ fakeram7_64x256 \+} $line]} {
    set turned [regsub {\) F?N ;} $line {) E ;} line]
  }
  puts $output $line
}
close $input
close $output
if {!$turned} {
  puts stderr "no store data macro found in $source"
  exit 1
}
