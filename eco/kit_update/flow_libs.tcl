# the Liberty files that the flow reads at each corner, one "CORNER PATH" line each
set ::env(BUILD_DIR) [file normalize [lindex $argv 0]]
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach corner {SS TT FF} {
  foreach path [corner_libs $corner] {
    puts "$corner $path"
  }
}
