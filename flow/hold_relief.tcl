# ============================================================================
# hold_relief.tcl : take setup-critical loads off hold delay cells
# ============================================================================
#
# repair_timing -hold puts one delay cell at a driver for all the loads that
# it judges together, and a load that needs no hold delay can end up behind
# it. On run 23, 57 of the 70 setup misses at sign-off ran through one
# sg13g2_dlygate4sd3_1 (1.13 ns at the slow corner) that the global-route
# stage had put in front of both a record SRAM's write address, which needed
# it for hold, and the record unit's address compare, which had over a
# nanosecond of hold slack.
#
# On run 24h the same repair had put a delay cell in front of an inverter
# that drives both a record SRAM's data input, which needs the delay, and a
# long adder chain. Where the load's own cell drives such a path too, a copy
# of the cell fed in front of the delay cell takes the next load on the
# setup path instead, if that load keeps its hold margin.
#
# For each path under the setup limit at the slow corner that runs through
# an eligible delay cell (a dict keyed by instance name: the caller names
# the cells of its own hold repair and leaves the test modes' alone), the
# first load after that cell that is not a buffer or delay cell is moved
# to the delay cell's input net, if its hold slack still keeps the margin
# at every corner. The new hold slack is read as the present one less the
# path's delay from the delay cell's input to that load, on the worst hold
# path through the load (and the next load, for a copy) at each corner.
# The edits are made after all are chosen, by odb, so the caller must
# estimate the parasitics again (or route) before the next timing repair,
# legalize the copies and connect their supply pins.
#
# With paths_per_endpoint over 1, the other branches that reach an endpoint
# through a delay cell are found in the same round; the ECO, which cannot
# estimate between rounds, runs one. Those paths differ in their pins: the
# timer's plain list repeats a path for each edge and launch, and in run 26
# the five paths to free_head[6] held two branches, so the one through
# hold25294 (-0.192 ns there, -0.573 ns at sign-off) was not seen.
#
# Where ::hold_relief_test_slacks holds the worst hold slack of input pins
# in the capture and shift modes (the ECO reads it in sessions of one mode
# and one corner), a load must keep the margin there too, less the largest
# delay that the move takes off its path at the hold corners. A pin missing
# from that list had more slack than its window.
#
# Returns a list of {load pin, delay cell, setup slack, worst new hold slack}.
# Copies are listed by the load whose cell was copied. The names of the nets
# whose pins changed gather in ::hold_relief_nets, for a routed database.

# Arrival times on the worst hold path through a pin at one corner, from
# the report, since the timer's path objects give pins but no arrivals.
proc hold_relief_min_path {pins corner} {
  set through {}
  foreach pin $pins {
    lappend through -through $pin
  }
  sta::redirect_string_begin
  report_checks -path_delay min {*}$through -corner $corner \
    -fields {input_pin} -format full -digits 4
  set text [sta::redirect_string_end]
  set arrivals {}
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s+-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time name]} {
      dict set arrivals $name $time
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  return [list $slack $arrivals]
}

# Worst hold slack at the hold corners on the worst hold path through the
# pins, once the path no longer runs through the delay cell: the present
# slack less the path's delay from the delay cell's input to the load. Empty
# where that path does not run through the delay cell or was not read.
proc hold_relief_new_slack {pins load delay_pin hold_corners} {
  set worst ""
  set removed 0.0
  foreach corner $hold_corners {
    lassign [hold_relief_min_path $pins $corner] hold_slack arrivals
    if {$hold_slack eq "" || ![dict exists $arrivals $load] || ![dict exists $arrivals $delay_pin]} {
      return ""
    }
    set delay [expr {[dict get $arrivals $load] - [dict get $arrivals $delay_pin]}]
    set removed [expr {max($removed, $delay)}]
    set new_slack [expr {$hold_slack - $delay}]
    if {$worst eq "" || $new_slack < $worst} {
      set worst $new_slack
    }
  }
  if {[info exists ::hold_relief_test_slacks]} {
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $::hold_relief_test_slacks $name]} {
        set new_slack [expr {[dict get $::hold_relief_test_slacks $name] - $removed}]
        if {$new_slack < $worst} {
          set worst $new_slack
        }
      }
    }
  }
  return $worst
}

proc hold_relief_unique_name {block base} {
  set name $base
  set index 0
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    set name "${base}_[incr index]"
  }
  return $name
}

proc hold_relief {setup_corner hold_corners setup_limit hold_margin eligible {paths_per_endpoint 1}} {
  set candidates {}
  if {![info exists ::hold_relief_nets]} {
    set ::hold_relief_nets {}
  }
  set unique [expr {$paths_per_endpoint > 1 ? "-unique_paths_to_endpoint" : ""}]
  set paths [find_timing_paths -path_delay max -corner $setup_corner \
               -group_path_count [expr {2000 * $paths_per_endpoint}] \
               -endpoint_path_count $paths_per_endpoint {*}$unique -slack_max $setup_limit]
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    # The timer lists a path's pins from its end, the clock network first.
    # The data path starts after the launching register's clock pin.
    set pins [lreverse [[$path_end path] pins]]
    for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
      if {[get_property [lindex $pins $index] is_register_clock]} {
        break
      }
    }
    set delay_input ""
    set load_pin    ""
    set load_inst   ""
    set next_pin    ""
    foreach pin [lrange $pins [expr {$index + 1}] end] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set is_repeater [expr {[string match sg13g2_dlygate* $master] || [string match sg13g2_buf_* $master]}]
      if {$delay_input eq ""} {
        if {[string match sg13g2_dlygate* $master] && [$iterm isInputSignal] &&
            [dict exists $eligible [[$iterm getInst] getName]]} {
          set delay_input $pin
        }
        continue
      }
      if {$load_pin eq ""} {
        if {[$iterm isInputSignal] && !$is_repeater} {
          set load_pin $pin
          set load_inst [$iterm getInst]
        }
        continue
      }
      # The next load on the path, past the load's own cell
      if {[$iterm isInputSignal] && [$iterm getInst] ne $load_inst} {
        set next_pin $pin
        break
      }
    }
    if {$load_pin ne ""} {
      set load [get_full_name $load_pin]
      if {![dict exists $candidates $load]} {
        dict set candidates $load [list $load_pin $delay_input $slack $next_pin]
      }
    }
  }

  set moves   {}
  set clones  {}
  set pending {}
  dict for {load entry} $candidates {
    lassign $entry pin delay_input slack next_pin
    set delay_pin   [get_full_name $delay_input]
    set delay_iterm [sta::sta_to_db_pin $delay_input]
    set worst [hold_relief_new_slack [list $pin] $load $delay_pin $hold_corners]
    if {$worst ne "" && $worst > $hold_margin} {
      set reason [hold_relief_room pending [sta::sta_to_db_pin $pin] [$delay_iterm getNet]]
      if {$reason ne ""} {
        utl::warn FLW 91 "Hold relief of $load left: $reason on [[$delay_iterm getNet] getName]."
        continue
      }
      lappend moves [list [sta::sta_to_db_pin $pin] [$delay_iterm getNet] $load \
                       [[$delay_iterm getInst] getName] $slack $worst]
      continue
    }
    # The load's cell also drives a path that needs the delay (an SRAM
    # input, say). A copy of the cell, fed in front of the delay cell, then
    # takes the next load on the setup path, if that load's hold keeps the
    # margin through the copy.
    if {$next_pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL" ||
        [llength [[[lindex $outputs 0] getNet] getITerms]] < 3 ||
        [regexp {df|dll|lgcp|sighold|dlygate|buf|tie|IOPad|RM_IHP} [[$inst getMaster] getName]] ||
        [dict exists $clones [$inst getName]]} {
      continue
    }
    set worst [hold_relief_new_slack [list $pin $next_pin] $load $delay_pin $hold_corners]
    if {$worst ne "" && $worst > $hold_margin} {
      set reason [hold_relief_room pending $iterm [$delay_iterm getNet]]
      if {$reason ne ""} {
        utl::warn FLW 91 "Hold relief copy for $load left: $reason on [[$delay_iterm getNet] getName]."
        continue
      }
      dict set clones [$inst getName] [list $iterm [$delay_iterm getNet] [sta::sta_to_db_pin $next_pin] \
        "$load, copy for [get_full_name $next_pin]" [[$delay_iterm getInst] getName] $slack $worst]
    }
  }

  set result {}
  set touched {}
  foreach move $moves {
    lassign $move iterm net load delay_cell slack worst
    set old_net [$iterm getNet]
    lappend ::hold_relief_nets [$old_net getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
    dict set touched $delay_cell $old_net
    lappend result [list $load $delay_cell $slack $worst]
  }
  set block [ord::get_db_block]
  dict for {name clone} $clones {
    lassign $clone iterm net next_iterm load delay_cell slack worst
    set inst [$iterm getInst]
    set copy_name [hold_relief_unique_name $block "${name}_hold_relief"]
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block [hold_relief_unique_name $block "${copy_name}_net"]]
    $copy setLocation {*}[$inst getLocation]
    $copy setOrient [$inst getOrient]
    $copy setPlacementStatus PLACED
    foreach term [$inst getITerms] {
      set term_net [$term getNet]
      set copy_term [$copy findITerm [[$term getMTerm] getName]]
      if {[$term isOutputSignal]} {
        $copy_term connect $copy_net
      } elseif {$term eq $iterm} {
        $copy_term connect $net
      } elseif {$term_net ne "NULL" && [$term_net getSigType] ni {POWER GROUND}} {
        $copy_term connect $term_net
      }
    }
    lappend ::hold_relief_nets [[$next_iterm getNet] getName] [$net getName] [$copy_net getName]
    $next_iterm disconnect
    $next_iterm connect $copy_net
    lappend result [list $load $delay_cell $slack $worst]
  }

  # A delay cell left with no load at all, on its own output net, goes.
  dict for {delay_cell old_net} $touched {
    set inst [$block findInst $delay_cell]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 &&
          [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
  return $result
}

# Where ::hold_relief_room names a procedure, a move or copy must leave the
# net that it loads within that net's limits: the procedure takes the net,
# the loads and capacitance added and the loads already promised to the
# net, and returns a reason or nothing. The pin's own cell stands in for a
# copy's input.
proc hold_relief_room {pending_name iterm net} {
  upvar $pending_name pending
  if {![info exists ::hold_relief_room] || $::hold_relief_room eq ""} {
    return ""
  }
  set promised {0 0.0}
  if {[dict exists $pending [$net getName]]} {
    set promised [dict get $pending [$net getName]]
  }
  set added [expr {[lindex $promised 1] + [load_capacitance $iterm $net]}]
  set reason [$::hold_relief_room $net 1 $added [lindex $promised 0]]
  if {$reason eq ""} {
    dict set pending [$net getName] [list [expr {[lindex $promised 0] + 1}] $added]
  }
  return $reason
}

# Rounds until no load moves, since a load behind two delay cells moves one
# cell a round. The script given re-estimates the parasitics between rounds.
proc hold_relief_rounds {setup_corner hold_corners setup_limit hold_margin eligible estimate {rounds 6}} {
  set all {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set moves [hold_relief $setup_corner $hold_corners $setup_limit $hold_margin $eligible]
    utl::report "Hold relief round $round: [llength $moves] loads moved"
    if {[llength $moves] == 0} {
      break
    }
    lappend all {*}$moves
    uplevel #0 $estimate
  }
  return $all
}

proc hold_relief_report {file moves} {
  set channel [open $file w]
  puts $channel [format "%-70s %-40s %9s %9s" "load moved to the delay cell's input net" "delay cell" "setup" "new hold"]
  foreach move $moves {
    lassign $move load delay_cell slack worst
    puts $channel [format "%-70s %-40s %9.3f %9.3f" $load $delay_cell $slack $worst]
  }
  puts $channel "loads moved: [llength $moves]"
  close $channel
}
