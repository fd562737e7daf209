# A routed layout whose first transposer bank has its own clock buffer
# swapped for a small delay cell, which clocks that bank far later than
# its target, so the clock report must refuse it.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $xpose_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {![llength $banks]} {
  puts stderr "no transposer bank in $::env(LAYOUT_DB)"
  exit 1
}
set bank [lindex [lsort -index 0 $banks] 0 1]

set driver {}
foreach iterm [[[$bank findITerm rclk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq {}} {
  puts stderr "no driver on the clock of [$bank getName]"
  exit 1
}
$driver swapMaster [[ord::get_db] findMaster $::env(SLOW_MASTER)]
puts "clock of [$bank getName]: [$driver getName] now $::env(SLOW_MASTER)"
write_db $::env(OUT)
