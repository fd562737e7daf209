# every flop but the reset synchronizers becomes its scan twin
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_master_for {name} {
  if {![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $name -> edge inverted drive vt]} {
    return {}
  }
  return [list SDF${edge}x${drive}_ASAP7_75t_$vt [expr {$inverted ne "N"}]]
}

set scan_enable_term [$block findBTerm scan_en]
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_term connect $scan_enable
}

set swapped 0
set kept {}
set added_inverters 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set target [scan_master_for [$master getName]]
  if {$target eq {}} {
    lappend kept $name
    continue
  }
  lassign $target scan_name needs_inverter
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan master $scan_name for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set pin QN
    }
    if {$pin eq "D" && $needs_inverter} {
      # a flop with a true output has no scan twin: feed the twin an
      # inverted D so that QN keeps the old Q
      set inverted [odb::dbNet_create $block ${name}_scan_d]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_scan_inv]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted
      set net $inverted
      incr added_inverters
    }
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Only the reset synchronizers may stay out of scan. They are the flops
# whose asynchronous clear comes straight from a reset port.
set stray {}
foreach name $kept {
  set clear [[$block findInst $name] findITerm RESETN]
  set source {}
  if {$clear ne "NULL" && [$clear getNet] ne "NULL"} {
    set source [lmap bterm [[$clear getNet] getBTerms] {$bterm getName}]
  }
  if {[lsearch -exact $reset_ports $source] < 0} {
    lappend stray $name
  }
}
puts "scan swap: $swapped flops to scan twins, $added_inverters inverters added, [llength $kept] kept"
foreach name $kept {
  puts "  kept out of scan: $name"
}
if {[llength $stray] > 0} {
  error "flops without a scan twin outside the reset synchronizers: $stray"
}
