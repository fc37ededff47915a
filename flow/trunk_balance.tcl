# ============================================================================
# trunk_balance.tcl : regional clock roots balanced on global-route parasitics
# ============================================================================
#
# The tree stage places the trunk for equal wire from the hub to each
# regional root (specification 13.4), but global route takes the crossings
# of rows 2 and 3 where it finds room. In run 35 the trunk to channel C
# went round the west end of the rows (4,128 um of Metal4 and Metal5 for
# 1,013 um planned, 0.513 pF) and the trunk to channel B round the east
# end (1,872 um for 1,074 um). Routed and extracted, the regional roots
# then came out at 1.280 ns (A), 1.250 ns (vertical), 1.467 ns (B) and
# 1.983 ns (C), the tree stage's estimate having put all four at 1.96 ns,
# and the skew was 0.994 ns at the slow corner with channel C's 1,636
# sinks 0.64 ns behind channel A's.
#
# Here, on global-route parasitics and before any repair of this stage,
# the sinks below each regional root are measured, and every region whose
# middle (halfway between its 2nd and 98th percentile) lies before the
# latest region's gets delay cells at the input of its root buffer. Whole
# regions move, so paths inside a region keep their skew and only paths
# between regions change; the hold and setup repairs that follow see the
# new arrivals. The cells stand beside the root buffer and the incremental
# global route that the caller has opened routes their nets; the caller
# has run detailed_placement once, which sets up the legalizer that
# insert_buffer uses (without it the tool stopped with signal 8).
#
# Called from flow/global_route.tcl after global_route -start_incremental,
# with the database's design and the flow's corners loaded.

set trunk_regions   {a vertical b c}
set trunk_tolerance 0.05
set trunk_rounds    3

# Delay cells and their delay at the slow corner into a root buffer,
# rounded up as in the tree stage's latency balancing; sg13g2_buf_2 gave
# 0.135 to 0.157 ns there in run 36, and a cell is only taken while it
# fits in the need, so a round falls short rather than over.
set trunk_delay_cells {
  sg13g2_dlygate4sd3_1 0.80
  sg13g2_dlygate4sd2_1 0.50
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2         0.16
}

# Rising-edge register and SRAM clock pins below a clock net, through
# buffers, delay cells and clock gates; inverted branches (the overlay
# divider's falling-edge registers) are left out.
proc trunk_sink_pins {net} {
  set pins {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
          ([string match sg13g2_slgcp_* $master] && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {([string match sg13g2_*df* $master] && $pin eq "CLK") ||
                ([string match RM_IHPSG13_* $master] && [string match *CLK $pin])} {
        lappend pins "[$inst getName]/$pin"
      }
    }
  }
  return $pins
}

# {count root min p2 middle p98 max} of a region's sinks at the slow corner
proc trunk_region_figures {region} {
  set block [ord::get_db_block]
  set root  [$block findInst clock_trunk_${region}_2]
  if {$root eq "NULL"} {
    utl::error FLW 80 "Trunk root clock_trunk_${region}_2 not found."
  }
  set arrivals {}
  foreach name [trunk_sink_pins [[$root findITerm X] getNet]] {
    lappend arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  set count [llength $arrivals]
  if {$count == 0} {
    utl::error FLW 81 "No clock sinks found below clock_trunk_${region}_2."
  }
  set arrivals [lsort -real $arrivals]
  set low  [lindex $arrivals [expr {int(0.02 * ($count - 1))}]]
  set high [lindex $arrivals [expr {int(0.98 * ($count - 1))}]]
  set root_arrival [get_property [get_pins clock_trunk_${region}_2/X] arrival_max_rise]
  return [list $count $root_arrival [lindex $arrivals 0] $low [expr {($low + $high) / 2}] $high \
            [lindex $arrivals end]]
}

# A delay cell put in front of a region's root buffer, beside it, by the
# resizer, so that the incremental global route and the parasitics follow
# it (cells made in the database directly left the parasitics in a state
# that stopped repair_design with EST-0104). The resizer legalizes a cell
# it places, so the caller runs detailed_placement once before.
proc trunk_delay_cell {cell region index} {
  set block [ord::get_db_block]
  set root  [$block findInst clock_trunk_${region}_2]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins clock_trunk_${region}_2/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name trunk_delay_${region}_$index -net_name trunk_delay_net_${region}_$index
}

# Arrival range {min max} of the rising-edge register and SRAM clock pins
# below each load pin of a clock net, kept in trunk_range by pin name
proc trunk_ranges {net} {
  global trunk_range
  set low  Inf
  set high -Inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set name   "[$inst getName]/$pin"
    if {([string match sg13g2_*df* $master] && $pin eq "CLK") ||
        ([string match RM_IHPSG13_* $master] && [string match *CLK $pin])} {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      set range [list $arrival $arrival]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
              ([string match sg13g2_slgcp_* $master] && $pin eq "CLK")} {
      set output [$inst findITerm [expr {[string match sg13g2_slgcp_* $master] ? "GCLK" : "X"}]]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set range [trunk_ranges [$output getNet]]
    } else {
      continue
    }
    if {[lindex $range 0] == Inf} {
      continue
    }
    set trunk_range($name) $range
    set low  [expr {min($low, [lindex $range 0])}]
    set high [expr {max($high, [lindex $range 1])}]
  }
  return [list $low $high]
}

# Subtrees below a net whose latest sink lies before the bound, as
# {{inst pin} lift}: the whole of such a subtree can be made later by lift without
# passing the bound. A subtree that straddles the bound is opened.
proc trunk_early_units {net bound} {
  global trunk_range trunk_tolerance
  set units {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![info exists trunk_range($name)]} {
      continue
    }
    lassign $trunk_range($name) low high
    set master [[$inst getMaster] getName]
    set is_tree [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                       [string match sg13g2_slgcp_* $master]}]
    if {!$is_tree || $low >= $bound - $trunk_tolerance} {
      continue
    }
    if {$high < $bound - $trunk_tolerance} {
      lappend units [list $inst [[$iterm getMTerm] getName]] [expr {$bound - $high}]
    } else {
      set output [$inst findITerm [expr {[string match sg13g2_slgcp_* $master] ? "GCLK" : "X"}]]
      lappend units {*}[trunk_early_units [$output getNet] $bound]
    }
  }
  return $units
}

# Delay cells that fit in a lift, largest first
proc trunk_chain {need} {
  global trunk_delay_cells trunk_tolerance
  set chain {}
  while {$need > $trunk_tolerance} {
    set cell ""
    foreach {candidate delay} $trunk_delay_cells {
      if {$delay <= $need + 0.5 * $trunk_tolerance} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    lappend chain $cell
    set need [expr {$need - $delay}]
  }
  return $chain
}

# After the regions meet, the early tail: every subtree that ends before
# the latest sinks (the 99.9th percentile) less trunk_lift_spread is made
# later, so that it ends there. Sinks late beyond that percentile are left
# out of the bound. In run 36 the routed skew (0.706 ns) ran from channel
# C's scorer queue and record read registers at 2.43 ns to a scorer
# subtree at 3.14 ns, while 96% of the sinks lay within 0.42 ns.
set trunk_lift_spread 0.50

proc trunk_lift {report} {
  global trunk_regions trunk_range trunk_lift_spread
  set block [ord::get_db_block]
  array unset trunk_range
  set arrivals {}
  foreach region $trunk_regions {
    set root_net [[[$block findInst clock_trunk_${region}_2] findITerm X] getNet]
    trunk_ranges $root_net
    foreach name [trunk_sink_pins $root_net] {
      lappend arrivals [get_property [get_pins $name] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set late  [lindex $arrivals [expr {int(0.999 * ($count - 1))}]]
  set bound [expr {$late - $trunk_lift_spread}]
  puts $report ""
  puts $report [format "early tail: latest sinks (99.9th percentile) %.3f ns, bound %.3f ns" $late $bound]
  set inserted 0
  foreach region $trunk_regions {
    set root_net [[[$block findInst clock_trunk_${region}_2] findITerm X] getNet]
    foreach {unit lift} [trunk_early_units $root_net $bound] {
      lassign $unit inst pin_name
      set name "[$inst getName]/$pin_name"
      set pin  [get_pins $name]
      lassign [$inst getLocation] x y
      foreach cell [trunk_chain $lift] {
        insert_buffer -buffer_cell $cell -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name trunk_lift_$inserted -net_name trunk_lift_net_$inserted
        incr inserted
      }
      puts $report [format "  %-60s lift %.3f ns" $name $lift]
    }
  }
  puts $report "lift cells inserted: $inserted"
  return $inserted
}

proc trunk_balance {report_file} {
  global trunk_regions trunk_tolerance trunk_rounds trunk_delay_cells
  set block  [ord::get_db_block]
  set report [open $report_file w]
  puts $report "Regional clock roots on global-route parasitics, slow corner (ns)"
  set inserted 0
  for {set round 0} {$round <= $trunk_rounds} {incr round} {
    puts $report ""
    puts $report "round $round"
    puts $report [format "%-10s %6s %7s %7s %7s %7s %7s %7s" region sinks root min p2 middle p98 max]
    set middles [dict create]
    foreach region $trunk_regions {
      set figures [trunk_region_figures $region]
      dict set middles $region [lindex $figures 4]
      puts $report [format "%-10s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $region {*}$figures]
    }
    # The target is the latest region's middle as first measured, so that
    # a region that a cell has made a little late is not chased by the rest
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $middles]]
    }
    if {$round == $trunk_rounds} {
      break
    }
    set changed 0
    dict for {region middle} $middles {
      set need [expr {$target - $middle}]
      # Cells that fit in the need, largest first, so that a region is
      # never made later than the target
      while {$need > $trunk_tolerance} {
        set cell ""
        foreach {candidate delay} $trunk_delay_cells {
          if {$delay <= $need + 0.5 * $trunk_tolerance} {
            set cell $candidate
            break
          }
        }
        if {$cell eq ""} {
          break
        }
        trunk_delay_cell $cell $region $inserted
        puts $report "  $region: $cell for [format %.3f $need] ns"
        set need [expr {$need - $delay}]
        incr inserted
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -global_routing
  }
  puts $report ""
  puts $report "delay cells inserted: $inserted"
  if {[trunk_lift $report] > 0} {
    estimate_parasitics -global_routing
    puts $report ""
    puts $report "after the lift"
    puts $report [format "%-10s %6s %7s %7s %7s %7s %7s %7s" region sinks root min p2 middle p98 max]
    foreach region $trunk_regions {
      puts $report [format "%-10s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $region {*}[trunk_region_figures $region]]
    }
  }
  close $report
  utl::report "Trunk balance: $inserted delay cells at the regional roots"
  return $inserted
}
