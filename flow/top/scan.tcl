source [file join [file dirname [info script]] .. scan stitch_chains.tcl]

# CLOCK DOMAIN OF A FLOP
# The clock port behind its clock pin, through the clock gates; before the tree there is nothing else.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
        set next [[[$term getInst] findITerm CLK] getNet]
      }
    }
    set net $next
  }
  error "no clock port behind [$inst getName]"
}

# A chain must not end on the first stage of a synchronizer, so the last flop that is none moves to the end.
# A stripe can hold several first stages side by side.
proc scan_safe_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![string match *_sync.stage1* [$inst getName]]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan: every flop of the chain is the first stage of a synchronizer"
}

proc scan_connect_chain {block chain order} {
  set previous [scan_port_net $block "scan_in\[$chain\]"]
  foreach {inst input output} $order {
    set term [$inst findITerm $input]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $previous
    set out [$inst findITerm $output]
    if {[$out getNet] eq "NULL"} {
      $out connect [odb::dbNet_create $block "[$inst getName]_${output}_scan"]
    }
    set previous [$out getNet]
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
}

# STITCH THE TOP'S CHAINS
# Chains 2b and 2b+1 run through bank b's chains 0-3 and 4-7, so that the sixteen bank chains of the top
# each hold four of the banks' equal chains. Chains 16-18 take the top's core-domain scan flops, split by x
# into three stripes and ordered in bands within each, and chain 19 the APB domain's. The ports stay on the
# west edge in the team's pin order.
proc scan_stitch_top {band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set band [expr {int($band_height * $dbu)}]

  for {set bank 0} {$bank < 8} {incr bank} {
    set inst [$block findInst u_bank$bank]
    for {set half 0} {$half < 2} {incr half} {
      set order {}
      for {set chain [expr {4 * $half}]} {$chain < 4 * $half + 4} {incr chain} {
        lappend order $inst "scan_in\[$chain\]" "scan_out\[$chain\]"
      }
      scan_connect_chain $block [expr {2 * $bank + $half}] $order
    }
  }

  set domains {clk {} apb_clk {}}
  foreach inst [scan_flops [[$block findBTerm scan_en] getNet]] {
    dict lappend domains [scan_clock_port $inst] $inst
  }
  set core [lsort -integer -index 0 [lmap inst [dict get $domains clk] {list [lindex [scan_center $inst] 0] $inst}]]
  set total [llength $core]
  set start 0
  for {set stripe 0} {$stripe < 3} {incr stripe} {
    set end [expr {($stripe + 1) * $total / 3}]
    set flops [lmap entry [lrange $core $start [expr {$end - 1}]] {lindex $entry 1}]
    set half [expr {[llength $flops] / 2}]
    set order [scan_safe_end [concat \
      [scan_serpentine [lrange $flops 0 [expr {$half - 1}]] $band 0] \
      [scan_serpentine [lrange $flops $half end] $band 1]]]
    scan_connect_chain $block [expr {16 + $stripe}] [concat {*}[lmap inst $order {list $inst SI QN}]]
    puts "Scan: chain [expr {16 + $stripe}] has [llength $order] core flops"
    set start $end
  }

  set flops [dict get $domains apb_clk]
  set order [scan_safe_end [scan_serpentine $flops $band 0]]
  scan_connect_chain $block 19 [concat {*}[lmap inst $order {list $inst SI QN}]]
  puts "Scan: chain 19 has [llength $order] APB flops"
}
