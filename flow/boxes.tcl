# bounding box in database units of objects that have getBBox, {} if none
proc bounding_box {objects} {
  set x0 {}
  foreach object $objects {
    set box [$object getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {$x0 eq {}} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc macro_group_box {master_name} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend macros $inst
    }
  }
  return [bounding_box $macros]
}

proc macro_groups {} {
  global macro_masters
  set groups {}
  foreach master_name $macro_masters {
    set box [macro_group_box $master_name]
    if {$box ne {}} {
      lappend groups $box
    }
  }
  return $groups
}
