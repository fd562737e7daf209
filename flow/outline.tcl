# core less the keep-out of an outline of the given height
proc free_core_area {height} {
  global aspect_ratio core_margin keepout_fraction
  lassign $keepout_fraction keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set width [expr {$aspect_ratio * $height}]
  set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  set keepout [expr {((1.0 - $keepout_x0) * $width - $core_margin) * ($keepout_y1 * $height - $core_margin)}]
  return [expr {$core - $keepout}]
}

# height at which the core less the keep-out is the area needed, before
# it is rounded to the outline grid
proc solve_height {needed} {
  set low 10.0
  set high 2000.0
  while {$high - $low > 0.001} {
    set middle [expr {($low + $high) / 2}]
    if {[free_core_area $middle] < $needed} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $high
}
