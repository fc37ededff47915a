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

# Delay cells and their delay at the slow corner into a strong buffer,
# rounded up, as in the tree stage's latency balancing
set trunk_delay_cells {
  sg13g2_dlygate4sd3_1 0.80
  sg13g2_dlygate4sd2_1 0.50
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2         0.10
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
    set target [tcl::mathfunc::max {*}[dict values $middles]]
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
  close $report
  utl::report "Trunk balance: $inserted delay cells at the regional roots"
  return $inserted
}
