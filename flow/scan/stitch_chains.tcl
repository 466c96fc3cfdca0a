proc scan_flops {enable_net} {
  set flops {}
  foreach iterm [$enable_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one stripe in bands from the bottom, west to east and back, so that a
# chain climbs the west half of its stripe and comes down the east half.
proc scan_serpentine {flops band_height descending} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set band [expr {$y / $band_height}]
    if {$descending} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# A scan output is tied low in RTL. Its tie and buffer go, so that the last flop of the
# chain can drive the port.
proc scan_free_output {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set inputs {}
    set loaded 0
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          set tie [[lindex [$input getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# STITCH BY LOCATION
# The scan flops are split by x into stripes of equal count, one chain a stripe, and
# each chain starts and ends at the bottom edge where its ports are.
proc scan_stitch_chains {enable_port chain_count band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set flops [scan_flops $enable_net]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
  }

  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [scan_center $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]

  set band [expr {int($band_height * $dbu)}]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set stripe {}
    foreach entry [lrange $by_x $start [expr {$end - 1}]] {
      lappend stripe [lindex $entry 1]
    }
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 0] \
      [scan_serpentine [lrange $stripe $half end] $band 1]]

    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$qn getNet]
    }

    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_bterm getNet]
    if {$out_net ne "NULL"} {
      scan_free_output $block $out_net
      $out_bterm disconnect
      if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
    $out_bterm connect $previous

    # The chain's ports move under its ends, since scan_out leaves the last flop directly.
    foreach {port inst} [list "scan_in\[$chain\]" [lindex $order 0] "scan_out\[$chain\]" [lindex $order end]] {
      lassign [scan_center $inst] x y
      place_pin -pin_name $port -layer M5 -location [list [expr {double($x) / $dbu}] 0] -force_to_die_boundary
      foreach pin [[$block findBTerm $port] getBPins] {
        $pin setPlacementStatus FIRM
      }
    }
    puts "Scan: chain $chain has [llength $order] flops"
    set start $end
  }
}
