# Scan insertion by odb: flop swap after the floorplan, chains by location
# after the first global placement

set scan_cell SDFHx1
set lockup_cell DLLx1
set port_buffer_cell BUFx2
set max_chain_length 800

# Synchronizer first stages come from the rn_sync wrapper's register name.
set sync_first_pattern {*first_stage*}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no cell $name"
  }
  return $master
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Flop swap
# Every DFFHQN flop becomes a scan flop of the same threshold flavor, with
# its D, CLK and QN nets and its name. The asynchronous DFFASRHQN flops of
# the divider and the reset synchronizers are left as they are and stay off
# the chains.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx\d+(_ASAP7_75t_\w+)$} $master_name -> flavor]} {
      continue
    }
    set scan_master [master_of $::scan_cell$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to $::scan_cell"
  return $swapped
}

# Clock domain of a flop
# The clock pin is followed back through buffers, inverters and clock gates
# to the clock mux or port that drives it. Flops behind one mux form one
# domain, whatever gates lie between.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  return "unclocked"
}

proc flop_domain {flop} {
  if {![dict exists $::flop_domains $flop]} {
    dict set ::flop_domains $flop [clock_root [[$flop findITerm CLK] getNet]]
  }
  return [dict get $::flop_domains $flop]
}
set flop_domains {}

# Serpentine order
# Flops are binned in bands across the longer side of the core, and the path
# runs along each band and back along the next, so that every cut of it is
# a compact patch.
proc serpentine {flops bands} {
  set core [[ord::get_db_block] getCoreArea]
  set wide [expr {[$core dx] >= [$core dy]}]
  set span [expr {$wide ? [$core dx] : [$core dy]}]
  set origin [expr {$wide ? [$core xMin] : [$core yMin]}]
  set band_size [expr {double($span) / $bands}]

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int((($wide ? $x : $y) - $origin) / $band_size)}]
    set along [expr {$wide ? $y : $x}]
    if {$band % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $band $along $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc place_near {inst flop} {
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Chain stitching
# The flops of each domain are ordered by location, the domains are joined,
# and the sequence is cut into chains of equal length. Where a chain passes
# from one domain to the next, a lockup latch on the launching flop's clock
# holds the shifted bit for half a cycle.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [flop_domain $inst] $inst
    }
  }

  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
  }
  set length [expr {($total + $chains - 1) / $chains}]
  if {$length > $::max_chain_length} {
    error "scan: $total flops need chains of $length, above $::max_chain_length"
  }

  set sequence {}
  foreach domain [lsort [dict keys $domains]] {
    set flops [dict get $domains $domain]
    puts "scan: domain $domain has [llength $flops] flops"
    set bands [expr {max(1, 4 * $chains * [llength $flops] / $total)}]
    lappend sequence {*}[serpentine $flops $bands]
  }

  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $sequence $first $last]
    set members [keep_sync_first_off_end $members]

    set net [port_net "scan_in\[$chain\]"]
    set previous ""
    foreach flop $members {
      if {$previous ne "" && [flop_domain $previous] ne [flop_domain $flop]} {
        set latch [odb::dbInst_create $block [master_of ${::lockup_cell}_ASAP7_75t_R] \
          "scan_lockup_${chain}_$lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        place_near $latch $previous
        incr lockups
      }
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $net
      }
      set previous $flop
    }
    connect_scan_out $chain $net $previous
    puts "scan: chain $chain has [llength $members] flops"
  }
  puts "scan: $total flops in $chains chains, $lockups lockup latches"
}

# A chain must not end on a synchronizer's first stage, whose output would
# then be timed to the scan output port. Such a flop changes place with the
# nearest earlier flop of its domain.
proc keep_sync_first_off_end {members} {
  set end [expr {[llength $members] - 1}]
  set tail [lindex $members $end]
  if {![string match $::sync_first_pattern [$tail getName]]} {
    return $members
  }
  for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
    set other [lindex $members $index]
    if {![string match $::sync_first_pattern [$other getName]] &&
        [flop_domain $other] eq [flop_domain $tail]} {
      lset members $end $other
      lset members $index $tail
      return $members
    }
  }
  error "scan: chain ends on [$tail getName] with no flop to swap"
}

# The RTL ties each scan output low. The port leaves its tie net, whose
# driver is removed once it drives nothing, and the chain's last flop drives
# the port through a buffer on a net of its own.
proc connect_scan_out {chain net last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan: no port scan_out\[$chain\]"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set driver [output_iterm $old]
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      if {$driver ne ""} {
        set inst [$driver getInst]
        $driver disconnect
        remove_dead $inst
      }
      odb::dbNet_destroy $old
    }
  }
  set out [odb::dbNet_create $block "scan_out_chain_$chain"]
  $bterm connect $out
  set buffer [odb::dbInst_create $block [master_of ${::port_buffer_cell}_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  place_near $buffer $last
  puts "scan: chain $chain ends at [$last getName]"
}

# Deletes a cell whose outputs drive nothing, and then its drivers in turn
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [output_iterm $net]
    if {$driver ne "" && [llength [$net getBTerms]] == 0} {
      remove_dead [$driver getInst]
    }
  }
}

# Chain order after the clock tree
# Flops that share a leaf of the tree shift to one another with almost no
# skew, while a hop between leaves pays the on-chip variation of both
# branches and needs hold buffers. Within each run of one domain (between
# lockup latches) the flops are grouped by the net at their clock pin, the
# groups keep the order of their mean position on the chain, and the flops
# inside a group keep theirs. Members, lengths and domains of the chains
# stay as they were.

# Scan pins that a net reaches through buffers and inverters: scan inputs
# of flops, lockup latches, and the scan output port or its buffer, each as
# {kind object}
proc scan_pin_sinks {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $iterm]
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list latch $iterm]
      } elseif {$pin eq "A" && [string match scan_out_buffer_* [$inst getName]]} {
        lappend found [list port $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Members of a chain from its scan input, and the pin that its last member
# drives
proc scan_walk {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set sinks [scan_pin_sinks $net]
    if {[llength $sinks] != 1} {
      error "scan: chain $chain has [llength $sinks] scan sinks after [llength $members] members"
    }
    lassign [lindex $sinks 0] kind term
    if {$kind eq "port"} {
      return [list $members $term]
    }
    set inst [$term getInst]
    lappend members $inst
    set net [[$inst findITerm [expr {$kind eq "latch" ? "Q" : "QN"}]] getNet]
  }
}

proc scan_reorder {chains} {
  set moved 0
  set hops_before 0
  set hops_after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [scan_walk $chain] members tail

    # Runs between lockup latches, with the pin that each run feeds
    set runs {}
    set run {}
    foreach inst $members {
      if {[string match scan_lockup_* [$inst getName]]} {
        lappend runs [list $run [$inst findITerm D]]
        set run {}
      } else {
        lappend run $inst
      }
    }
    lappend runs [list $run $tail]

    foreach entry $runs {
      lassign $entry run consumer
      if {[llength $run] < 2} {
        continue
      }
      set input [[[lindex $run 0] findITerm SI] getNet]
      set groups {}
      set index 0
      foreach flop $run {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
        incr index
      }
      set ranked {}
      dict for {leaf entries} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap item $entries {lindex $item 0}]] / double([llength $entries])}]
        lappend ranked [list $mean [lmap item $entries {lindex $item 1}]]
      }
      set order {}
      foreach group [lsort -real -index 0 $ranked] {
        lappend order {*}[lindex $group 1]
      }

      # The chain's last flop keeps its place, next to the scan output
      # buffer that was placed beside it. Moving it broke the routed
      # netlist's equivalence with the RTL on one layout.
      if {$consumer eq $tail} {
        set last [lindex $run end]
        set order [lsearch -all -inline -not -exact $order $last]
        lappend order $last
      }

      set previous_leaf ""
      foreach flop $run {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
          incr hops_before
        }
        set previous_leaf $leaf
      }

      # Stitch again in the new order
      set net $input
      set previous_leaf ""
      foreach flop $order {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne $net} {
          $si disconnect
          $si connect $net
          incr moved
          if {$old ne "NULL"} {
            remove_dead_buffers $old
          }
        }
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
          incr hops_after
        }
        set previous_leaf $leaf
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
          [$flop findITerm QN] connect $net
        }
      }
      set old [$consumer getNet]
      if {$old ne $net} {
        $consumer disconnect
        $consumer connect $net
        if {$old ne "NULL"} {
          remove_dead_buffers $old
        }
      }
    }
  }
  puts "scan: $moved scan inputs reconnected, hops between clock leaves $hops_before before, $hops_after after"
}

# Buffers left driving nothing once a scan input moved
proc remove_dead_buffers {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [output_iterm $net]
  if {$driver ne "" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    remove_dead [$driver getInst]
  } elseif {$driver eq "" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
