proc scan_name_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SWAP TO SCAN FLOPS
# The kit's plain flop DFFHQNxN and scan flop SDFHxN both store D and drive only QN, so
# the swap keeps the function. Flops named by an exclude pattern, such as reset
# synchronizers, and flops of any other kind stay as they are.
proc scan_swap_flops {enable_port exclude_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[scan_name_excluded $name $exclude_patterns]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$placed} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus PLACED
    }
    incr swapped
  }

  foreach inst [$block getInsts] {
    if {[string match {DFFHQx4*} [[$inst getMaster] getName]]} {
      error "[$inst getName] is a DFFHQx4, which has no scan flop"
    }
  }
  puts "Scan: $swapped flops swapped to scan flops, $kept left off the chains"
  return $swapped
}

# CLOCK GATE TEST ENABLES
# Gates that synthesis adds come with their test enable tied low, so in shift mode the flops
# behind them would never clock. Every gate takes the scan enable, and tie cells left with
# nothing to drive go.
proc scan_connect_clock_gates {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set connected 0
  set freed {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable_net} {
      continue
    }
    $pin disconnect
    $pin connect $enable_net
    if {$net ne "NULL"} {
      lappend freed $net
    }
    incr connected
  }

  set ties 0
  foreach net [lsort -unique $freed] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr ties
      }
    }
    odb::dbNet_destroy $net
  }
  puts "Scan: $connected clock gates take $enable_port as test enable, $ties tie cells removed"
  return $connected
}
