# ============================================================================
# eco.tcl : forwarded overlay clock delay, hold and electrical repair
# ============================================================================

source flow/tech.tcl
source flow/hold_relief.tcl
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C

# The overlay outputs are timed against the forwarded clock, whose latency
# mixes the loaded corners in this session, so its figures here are wrong
# both ways. They are judged in sessions of one corner each below, as
# sign-off does, and kept out of this session's reports and repair.
set_false_path -to [get_ports {ovl_data* ovl_valid ovl_line_start}]

# Registers on ovl_div get the slow corner's clock latency up to the divider
# at the fast corner too, which shows hold misses of about 2 ns there that a
# session of one corner does not have. Their hold is left to sign-off.
set_false_path -hold -to [get_clocks ovl_div]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own, on the database file, because
# extract_parasitics rewrites every net's wire as one path, and the
# detailed router reads such paths back with diagonal segments. On run 17
# the stage then stopped with DRT-1010 on macro pin nets, or, with those
# nets taken afresh, had 666,108 violations after one pass; without the
# extraction the same reroute had 133.
#
# The extraction is sign-off's: the kit's rules, a resistance for each cut
# (ohms, as sign-off's extraction sets them), and the capacitance taken 12%
# up at the slow corner and 12% down at the fast one. With the kit's rules
# alone for every corner, this session read setup 0.25 to 0.4 ns better
# than sign-off (run 36: -0.158 against -0.560 ns).
set extract_cuts   {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extract_spread {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
set extract_session {
  read_db $::env(EXTRACT_DATABASE)
  foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(EXTRACT_SPEF)
  exit
}

# A corner's copy of an extracted file, with its capacitance unit scaled
proc corner_spef {spef corner} {
  return [file rootname $spef]_$corner.spef
}

proc write_corner_spefs {spef} {
  global extract_spread
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    utl::error FLW 69 "No *C_UNIT 1 PF line in $spef."
  }
  dict for {corner scale} $extract_spread {
    set stream [open [corner_spef $spef $corner] w]
    puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $stream
  }
}

proc extract_and_load {database name} {
  global build_dir platform_dir report_dir corners extract_session extract_cuts
  set spef $build_dir/$name.spef
  file delete $spef
  set ::env(EXTRACT_DATABASE) $database
  set ::env(EXTRACT_CUTS)     $extract_cuts
  set ::env(EXTRACT_RULES)    $platform_dir/IHP_rcx_patterns.rules
  set ::env(EXTRACT_SPEF)     $spef
  set command [list [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_THREADS) << $extract_session 2>@1]
  set channel [open |$command r]
  set log [read $channel]
  set status [catch {close $channel}]
  set log_file [open $report_dir/eco_extract_$name.log w]
  puts $log_file $log
  close $log_file
  if {$status || ![file exists $spef]} {
    utl::error FLW 65 "Extraction of $database failed, see $report_dir/eco_extract_$name.log."
  }
  write_corner_spefs $spef
  foreach {corner sram_corner io_corner} $corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

proc slack_line {label} {
  global slow_corner fast_corner
  return [format "%-12s setup WNS %8.3f TNS %10.2f (slow)  hold WNS %7.3f TNS %8.2f (fast)" $label \
    [sta::worst_slack -corner $slow_corner -max] [sta::total_negative_slack -corner $slow_corner -max] \
    [sta::worst_slack -corner $fast_corner -min] [sta::total_negative_slack -corner $fast_corner -min]]
}

# The fanout count is read from the report, since the timer's own counter
# crashes on this design.
proc design_miss_count {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set fanout_misses [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $fanout_misses}]
}

# ----------------------------------------------------------------------------
# Limits of the nets that edits load
# ----------------------------------------------------------------------------

# An edit that adds a load to a routed net must leave that net within its
# limits, since no repair follows it. Run 59 on another machine moved four
# late sinks onto one clock net that then had 12 loads against Liberty's
# fanout limit of 8, which sign-off holds clock nets to as well. Antenna
# diodes count as no load, as in sign-off. Capacitance and slew are judged
# at the slow corner on the extracted net, with the new pin's capacitance
# and 0.2 fF/um of wire to the nearest pin already on the net, against
# load_room of each limit; slew is taken to grow with the load.
set fanout_limit 8
set load_room    0.80
set wire_cap_um  0.0002

proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr count
    }
  }
  return $count
}

# Largest Liberty capacitance of a cell pin over the loaded corners
proc pin_capacitance {master pin} {
  set largest 0.0
  foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
    set value [get_property $lib_pin capacitance]
    if {$value > $largest} {
      set largest $value
    }
  }
  return $largest
}

# Figures of one check of a net's driver, from the timer's report at the
# slow corner: {limit value}
proc net_check {kind net_name} {
  global slow_corner
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return {}
  }
  sta::redirect_string_begin
  sta::report_${kind}_checks $net 1 0 1 [list [sta::find_scene $slow_corner]] max
  set text [sta::redirect_string_end]
  set label [expr {$kind eq "capacitance" ? "capacitance" : "slew"}]
  if {![regexp -line "^max $label\[ \t\]+(\\S+)" $text -> limit] || ![regexp -line "^$label\[ \t\]+(\\S+)" $text -> value]} {
    return {}
  }
  return [list $limit $value]
}

# Empty when the net takes count more loads of added_cap (pF) in all,
# else the reason why not. pending counts loads already promised to it.
proc net_room {net count added_cap {pending 0}} {
  global fanout_limit load_room
  set fanout [expr {[net_fanout $net] + $pending + $count}]
  if {$fanout > $fanout_limit} {
    return "fanout $fanout over $fanout_limit"
  }
  set name [$net getName]
  set capacitance [net_check capacitance $name]
  set slew        [net_check slew $name]
  if {[llength $capacitance] != 2 || [llength $slew] != 2} {
    return "no capacitance or slew check read for $name"
  }
  lassign $capacitance cap_limit cap_now
  lassign $slew slew_limit slew_now
  set cap_new [expr {$cap_now + $added_cap}]
  if {$cap_new > $load_room * $cap_limit} {
    return [format "capacitance %.4f pF against %.4f" $cap_new $cap_limit]
  }
  set slew_new [expr {$cap_now > 0 ? $slew_now * $cap_new / $cap_now : $slew_now}]
  if {$slew_new > $load_room * $slew_limit} {
    return [format "slew %.3f ns against %.3f" $slew_new $slew_limit]
  }
  return ""
}

proc iterm_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc iterm_distance {first second} {
  lassign [$first getAvgXY] found first_x first_y
  lassign [$second getAvgXY] found second_x second_y
  return [ord::dbu_to_microns [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]]
}

# Capacitance that moving iterm onto net adds: its pin and the wire to the
# nearest pin on the net
proc load_capacitance {iterm net} {
  global wire_cap_um
  set nearest ""
  foreach other [$net getITerms] {
    set distance [iterm_distance $iterm $other]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    set nearest 0.0
  }
  return [expr {[pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] + $wire_cap_um * $nearest}]
}

# Pins over their slew or capacitance limit, with the pads that face the
# board left out (sign-off holds those to their tables' range)
proc electrical_miss_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && ![string match */pad $pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

extract_and_load $build_dir/5_2_route.odb 5_3_eco_before
set before [slack_line "before"]
utl::report $before

# Read now, while the extracted parasitics hold: repair_design works from
# its own estimates, and on run 19 it left an SRAM address pin at 2.55 ns of
# slew (a sg13g2_buf_1 driving 440 um) and an SRAM output at 77 fF.
set electrical_pins [electrical_miss_pins]

# Sign-off extracts the slow corner with 12% more capacitance than this
# session's nominal rules, and run 22 kept two SRAM outputs at 68 and 66 fF
# against their Liberty limit of 64 fF, both read here under it. SRAM
# outputs over three quarters of the limit are buffered as well. So are
# SRAM inputs over 0.5 ns of slew here against the views' limit of 0.595 ns
# at the slow corner: run 24e kept B_BIST_DIN[9] of the labeler's u_ut SRAM
# at 0.632 ns in sign-off, under the limit here.
set sram_output_limit 0.064
set sram_input_slew   0.50
set unread_outputs    0
set unread_inputs     0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      sta::redirect_string_begin
      set failed [catch {report_net -digits 4 [$net getName]}]
      set net_report [sta::redirect_string_end]
      if {$failed || ![regexp {Total capacitance: \S+-(\S+)} $net_report -> load]} {
        incr unread_outputs
      } elseif {$load > 0.75 * $sram_output_limit} {
        lappend electrical_pins $pin_name
      }
    } elseif {[$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
      if {[catch {get_property [get_pins $pin_name] slew_max} slew]} {
        incr unread_inputs
      } elseif {$slew > $sram_input_slew} {
        lappend electrical_pins $pin_name
      }
    }
  }
}
if {$unread_outputs > 0 || $unread_inputs > 0} {
  utl::warn FLW 68 "Not read: load of $unread_outputs SRAM outputs, slew of $unread_inputs SRAM inputs."
}
# Slow edges on paths near or past the setup limit get a buffer beside
# their driver as well. Within the Liberty limit of 2.51 ns, run 23 kept a
# sg13g2_nand3_1 on 185 fF of a record unit path (2.49 ns of slew, 1.98 ns
# of delay at sign-off's slow corner) and 13 more outputs over 0.75 ns on
# paths within 0.2 ns of the limit. This session reads setup 0.25 to 0.4 ns
# better than sign-off, and slews lower: with 0.2 ns and 0.75 ns here, run
# 24h2 found one such edge, and sign-off's worst path (-0.135 ns) still
# had two, of 0.94 and 1.40 ns.
set slow_edge_limit  0.60
set slow_edge_slack  0.50
set slow_edge_pins   {}
foreach path_end [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $slow_edge_slack] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[get_property $pin slew_max] > $slow_edge_limit} {
      dict set slow_edge_pins [get_full_name $pin] 1
    }
  }
}
lappend electrical_pins {*}[dict keys $slow_edge_pins]
utl::report "Slow edges on setup paths: [dict size $slow_edge_pins]"

set electrical_pins [lsort -unique $electrical_pins]
utl::report "Pins over their slew or capacitance limit, extracted, loaded SRAM outputs and slow edges: [llength $electrical_pins]"

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------

# A clock buffer fed by another over a wire that gives it an edge slower
# than clock_edge_limit at the slow corner, extracted, gets a repeater
# halfway along that wire. Run 46, with sign-off's parasitics: the feed of
# rec1's SRAM tap ran 720 um (0.70 ns edge, 0.35 ns of wire, 0.33 ns in the
# tap buffer), so that the SRAM was clocked 0.32 ns after its registers and
# its reads missed setup by up to 0.16 ns; the root net of the scorer's
# clock gate copy 135 reached two buffers 560 and 610 um away with 1.14 ns
# edges, and the registers below them were the latest sinks of the chip
# (3.145 ns, skew 0.722 ns against the limit of 0.6 ns).
set clock_edge_limit 0.45
set clock_far_pins   {}
set unread_clock     0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[catch {get_property [get_pins $pin_name] slew_max} slew]} {
      incr unread_clock
    } elseif {$slew > $clock_edge_limit} {
      lappend clock_far_pins $pin_name
      utl::report [format "Slow clock edge: %s %.3f ns on %s" $pin_name $slew [$net getName]]
    }
  }
}
if {$unread_clock > 0} {
  utl::warn FLW 76 "Not read: slew of $unread_clock clock buffer inputs."
}
utl::report "Clock buffer inputs over [format %.2f $clock_edge_limit] ns of slew: [llength $clock_far_pins]"

# ----------------------------------------------------------------------------
# Forwarded clock delay
# ----------------------------------------------------------------------------

# The overlay data pads rise into the 5 pF board load about 1.5 ns slower
# than the ovl_clk pad falls, and the divided clock launches the data about
# 2 ns after clk reaches the forward registers. Delay cells after the
# forwarded clock's gate move both ovl_clk edges later. They sit behind a
# mux on test_mode, because in the test modes ovl_clk is plain data against
# the tester clock and must not get slower. The mux, not the gate, then
# drives the long wire to the pad.
set delay_cell sg13g2_dlygate4sd3_1
set mux_cell   sg13g2_mux2_2

proc insert_clock_delay {count delay_cell mux_cell} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # Gate ahead of the buffers that repair put before the pad
  set output [[[[$block findInst u_pad_ovl_clk] findITerm c2p] getNet] getFirstOutput]
  while {[string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} {
    set output [[[[$output getInst] findITerm A] getNet] getFirstOutput]
  }
  set gate [$output getInst]
  if {![string match u_core/u_clock_reset/* [$gate getName]]} {
    utl::error FLW 61 "The ovl_clk pad is driven from [$gate getName], not from the clock block."
  }
  set forwarded [$output getNet]
  set select [[[$block findInst u_core/u_clock_reset/u_ovl_div_mux/u_cell] findITerm S] getNet]
  lassign [$gate getLocation] x y

  set undelayed [odb::dbNet_create $block ovl_clk_undelayed]
  $output disconnect
  $output connect $undelayed

  set mux [odb::dbInst_create $block [$db findMaster $mux_cell] ovl_clk_delay_mux]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  [$mux findITerm S]  connect $select
  [$mux findITerm A1] connect $undelayed
  [$mux findITerm X]  connect $forwarded

  set added [list $mux]
  set previous $undelayed
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block [$db findMaster $delay_cell] ovl_clk_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block ovl_clk_delayed_$index]
    [$cell findITerm X] connect $previous
    lappend added $cell
  }
  [$mux findITerm A0] connect $previous
  return [list [$gate getName] $added]
}

# Child sessions with one corner loaded start alike
set session_start {
  foreach library $::env(SESSION_LIBRARIES) {
    read_liberty $library
  }
  read_db $::env(SESSION_DATABASE)
  read_spef $::env(SESSION_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SESSION_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc corner_libraries {corner} {
  global corners platform_dir io_dir sram_dir sram_masters
  foreach {name sram_corner io_corner} $corners {
    if {$name eq $corner} {
      break
    }
  }
  set libraries [list $platform_dir/lib/sg13g2_stdcell_$corner.lib $io_dir/lib/sg13g2_io_$io_corner.lib]
  foreach master $sram_masters {
    lappend libraries $sram_dir/lib/${master}_$sram_corner.lib
  }
  lappend libraries views/bfd_pmon_$corner.lib
  return $libraries
}

proc start_session {script database spef sdc} {
  global session_start
  set ::env(SESSION_LIBRARIES) [corner_libraries $::env(SESSION_CORNER)]
  set ::env(SESSION_DATABASE)  $database
  set ::env(SESSION_SPEF)      [corner_spef $spef $::env(SESSION_CORNER)]
  set ::env(SESSION_SDC)       $sdc
  set command [list [info nameofexecutable] -no_init -no_splash -threads 1 << "$session_start\n$script" 2>@1]
  return [open |$command r]
}

# Session with one corner loaded. The extracted slack is read first. A
# reconnected net loses its extracted parasitics, so the delay is then
# inserted with its longest chain, each length is tapped at the mux, and the
# change in slack under placement estimates is what counts.
set overlay_session {
  proc report_overlay {label} {
    set ports [get_ports {ovl_clk ovl_data* ovl_valid ovl_line_start}]
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -to $ports -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set port  [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst ne ""} {
        puts "OVERLAY $label $side $worst $port"
      }
    }
  }

  report_overlay extracted

  if {[llength $::env(OVERLAY_COUNTS)] > 0} {
    estimate_parasitics -placement
    report_overlay estimated
    insert_clock_delay [lindex $::env(OVERLAY_COUNTS) end] $::env(OVERLAY_DELAY_CELL) $::env(OVERLAY_MUX_CELL)
    set block [ord::get_db_block]
    set mux_input [[$block findInst ovl_clk_delay_mux] findITerm A0]
    foreach count $::env(OVERLAY_COUNTS) {
      set tap [expr {$count == 0 ? "ovl_clk_undelayed" : "ovl_clk_delayed_[expr {$count - 1}]"}]
      $mux_input disconnect
      $mux_input connect [$block findNet $tap]
      estimate_parasitics -placement
      report_overlay $count
    }
  }
  puts "OVERLAY end"
  exit
}

# Sessions run side by side, one thread each, as many as the flow's threads.
# Each job is {mode corner counts}; the result holds, for each mode and
# corner, {extracted|estimated|COUNT} {max|min} -> {slack port}.
proc overlay_slack {database spef jobs} {
  global report_dir overlay_session delay_cell mux_cell
  set script "[list proc insert_clock_delay {count delay_cell mux_cell} [info body insert_clock_delay]]\n$overlay_session"
  set results {}
  while {[llength $jobs] > 0} {
    set running {}
    foreach job [lrange $jobs 0 [expr {$::env(NUM_THREADS) - 1}]] {
      lassign $job mode corner counts
      set ::env(SESSION_CORNER)     $corner
      set ::env(OVERLAY_COUNTS)     $counts
      set ::env(OVERLAY_DELAY_CELL) $delay_cell
      set ::env(OVERLAY_MUX_CELL)   $mux_cell
      lappend running $mode $corner [start_session $script $database $spef sdc/bfd_chip_$mode.sdc]
    }
    set jobs [lrange $jobs $::env(NUM_THREADS) end]

    foreach {mode corner channel} $running {
      set log [read $channel]
      set status [catch {close $channel}]
      set log_name $report_dir/eco_overlay_[file rootname [file tail $database]]_${mode}_$corner.log
      set log_file [open $log_name w]
      puts $log_file $log
      close $log_file

      set found {}
      foreach line [split $log "\n"] {
        if {[regexp {^OVERLAY (\S+) (max|min) (\S+) (\S+)$} $line -> label side slack port]} {
          dict set found $label $side [list $slack $port]
        }
      }
      if {$status || ![regexp -line {^OVERLAY end$} $log] || ![dict exists $found extracted max]} {
        utl::error FLW 62 "Overlay timing of $mode at $corner failed, see $log_name."
      }
      dict set results $mode $corner $found
    }
  }
  return $results
}

# Slack with a chain of count cells: the extracted figure plus the change
# that the estimates give, taken in a straight line between the taps read,
# since the delay cells are alike.
proc predicted_slack {found count side longest} {
  set extracted [lindex [dict get $found extracted $side] 0]
  set estimated [lindex [dict get $found estimated $side] 0]
  set first     [lindex [dict get $found 0 $side] 0]
  set last      [lindex [dict get $found $longest $side] 0]
  return [expr {$extracted - $estimated + $first + ($last - $first) * $count / double($longest)}]
}

set overlay_modes   {func capture shift}
set overlay_corners [lmap {corner sram_corner io_corner} $corners {set corner}]
set longest_chain   6

# In the test modes the mux bypasses the chain, so the mux alone is tried,
# and the typical corner, between the other two, is left out.
set jobs {}
foreach mode $overlay_modes {
  foreach corner $overlay_corners {
    if {$mode eq "func"} {
      lappend jobs [list $mode $corner [list 0 $longest_chain]]
    } elseif {$corner ne "typ_1p20V_25C"} {
      lappend jobs [list $mode $corner 0]
    }
  }
}
set overlay_before [overlay_slack $build_dir/5_2_route.odb $build_dir/5_3_eco_before.spef $jobs]

# The chain length that leaves the most on the worse side of setup and
# hold, over every corner of the functional mode. Without the delay the
# outputs keep their extracted slack.
set margin_target 0.30
set best_count    none
set best_margin   ""
set candidates    none
for {set count 0} {$count <= $longest_chain} {incr count} {
  lappend candidates $count
}
foreach count $candidates {
  set margin ""
  foreach corner $overlay_corners {
    set found [dict get $overlay_before func $corner]
    foreach side {max min} {
      if {$count eq "none"} {
        set slack [lindex [dict get $found extracted $side] 0]
      } else {
        set slack [predicted_slack $found $count $side $longest_chain]
      }
      if {$margin eq "" || $slack < $margin} {
        set margin $slack
      }
    }
  }
  utl::report [format "Forwarded clock delay %-4s: worst overlay slack %7.3f ns (predicted)" $count $margin]
  if {$best_margin eq "" || $margin > $best_margin + 0.001} {
    set best_count  $count
    set best_margin $margin
  }
}
if {$best_margin < $margin_target} {
  utl::warn FLW 63 [format "The best forwarded clock delay leaves %.3f ns, under the %.2f ns aimed at." $best_margin $margin_target]
}

# ----------------------------------------------------------------------------
# Test-mode hold
# ----------------------------------------------------------------------------

# The repair stages take hold under the shift and capture constraints with
# placement estimates, and this session's repair runs under the functional
# ones, so misses that routing brings in the test modes stay: run 18 had
# removal at -0.214 ns from rst_n to the reset synchronizers and hold at
# -0.114 ns on scan-data pins from scan_in[0]; run 22, whose first round
# looked at the tester inputs and the fast corner alone, kept -0.455 ns on
# scan-data pins at the typical corner and -0.350 ns on the detector status
# synchronizer at the slow one. Sessions of one mode and one corner list
# every input pin with less than the margin of hold or removal slack, and
# each gets delay cells at its own input. A pin that functional paths reach
# with less setup slack than the cells take is left out.
#
# The sessions list every input pin within a wider window too, so that the
# hold relief below can judge a load's hold in the test modes as well before
# it takes the load off its delay cell.
set test_session {
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::env(TEST_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
      puts "TEST [get_full_name $pin] [get_property $path slack]"
    }
  }
  puts "TEST end"
  exit
}

proc test_hold_pins {database spef} {
  global report_dir test_session test_window corners
  set running {}
  foreach mode {shift capture} {
    foreach {corner sram_corner io_corner} $corners {
      set ::env(SESSION_CORNER) $corner
      set ::env(TEST_MARGIN)    $test_window
      lappend running $mode $corner [start_session $test_session $database $spef sdc/bfd_chip_$mode.sdc]
    }
  }

  set pins [dict create]
  foreach {mode corner channel} $running {
    set log [read $channel]
    set status [catch {close $channel}]
    set log_name $report_dir/eco_test_hold_${mode}_$corner.log
    set log_file [open $log_name w]
    puts $log_file $log
    close $log_file
    if {$status || ![regexp -line {^TEST end$} $log]} {
      utl::error FLW 66 "Test-mode hold of $mode failed, see $log_name."
    }
    foreach line [split $log "\n"] {
      if {[regexp {^TEST (\S+) (\S+)$} $line -> pin slack]} {
        if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
          dict set pins $pin $slack
        }
      }
    }
  }
  return $pins
}

# Delay cells by their least delay at the fast corner (1 fF, 10 ps edge:
# 0.076, 0.113 and 0.237 ns in OpenSTA on the kit's Liberty) and a bound
# on their delay at the slow one. With 0.10, 0.15 and 0.25 here, run 61's
# two sd1 cells gave 0.164 ns where 0.20 was counted, and the removal of
# rst_n into a reset synchronizer missed by 0.001 ns at sign-off, from
# -0.145 ns in this session. A scan-data pin (SCD) is used only in shift,
# at the tester's 40 ns, so its setup under the flow constraints, which
# time it at 8.333 ns with scan_en free, does not bound it.
set test_margin 0.05
set test_window 1.50
set test_cells {
  sg13g2_dlygate4sd1_1 {0.075 0.40}
  sg13g2_dlygate4sd2_1 {0.11  0.50}
  sg13g2_dlygate4sd3_1 {0.23  0.90}
}
# Chains of one to length cells, each as a sorted list of cell names
proc test_chains {cells length} {
  set names [dict keys $cells]
  set chains [lmap name $names {list $name}]
  set all $chains
  for {set size 2} {$size <= $length} {incr size} {
    set longer {}
    foreach chain $chains {
      foreach name $names {
        if {[string compare $name [lindex $chain end]] >= 0} {
          lappend longer [concat $chain [list $name]]
        }
      }
    }
    lappend all {*}$longer
    set chains $longer
  }
  return $all
}

proc chain_delays {cells chain} {
  set fast 0.0
  set slow 0.0
  foreach name $chain {
    lassign [dict get $cells $name] cell_fast cell_slow
    set fast [expr {$fast + $cell_fast}]
    set slow [expr {$slow + $cell_slow}]
  }
  return [list $fast $slow]
}

# The chain of up to length cells that covers need at the fast corner with
# the least delay at the slow one, and that delay; an empty chain if none
proc quickest_chain {cells length need} {
  set best {}
  set best_slow 1e9
  foreach chain [test_chains $cells $length] {
    lassign [chain_delays $cells $chain] fast slow
    if {$fast >= $need && $slow < $best_slow} {
      set best $chain
      set best_slow $slow
    }
  }
  return [list $best $best_slow]
}

set test_pins {}
set ::hold_relief_test_slacks [test_hold_pins $build_dir/5_2_route.odb $build_dir/5_3_eco_before.spef]
utl::report "Test-mode hold pins within $test_window ns: [dict size $::hold_relief_test_slacks]"
dict for {pin slack} $::hold_relief_test_slacks {
  if {$slack >= $test_margin} {
    continue
  }
  # The chain of up to four cells that covers the miss at the fast corner
  # with the least delay at the slow one. Two of the largest cell gave the
  # detector inputs 1.8 ns where one large and one small cover the miss
  # with 1.3 ns, and run 27 left three of them unrepaired for want of
  # setup slack.
  set need [expr {$test_margin - $slack}]
  lassign [quickest_chain $test_cells 4 $need] best best_slow
  if {$best eq ""} {
    set best [lrepeat [expr {int(ceil($need / [lindex [dict get $test_cells sg13g2_dlygate4sd3_1] 0]))}] sg13g2_dlygate4sd3_1]
    set best_slow [lindex [chain_delays $test_cells $best] 1]
  }
  set setup [get_property [get_pins $pin] slack_max]
  if {![string match */SCD $pin] && $setup ne "INF" && $setup < $best_slow + 0.3} {
    utl::warn FLW 67 [format "Test-mode hold on %s (%.3f ns) left: setup slack %.3f ns." $pin $slack $setup]
    continue
  }
  set test_net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set reason [net_room $test_net 0 [pin_capacitance [lindex $best 0] A]]
  if {$reason ne ""} {
    utl::warn FLW 92 [format "Test-mode hold on %s (%.3f ns) left: %s on %s." $pin $slack $reason [$test_net getName]]
    continue
  }
  lappend test_pins $pin $best
  utl::report [format "Test-mode hold on %s: %.3f ns, %s" $pin $slack [join $best {, }]]
}

# ----------------------------------------------------------------------------
# Capture delays
# ----------------------------------------------------------------------------

# A flip-flop that takes an SRAM output or another flip-flop's and misses
# setup gets a delay cell of its own ahead of its clock pin, where its
# outputs keep ample setup and its inputs ample hold in every mode. Reads
# came first (runs 54 and 55); paths between flip-flops joined on run 59,
# after the record unit's sum_fix_6[15] missed by 0.019 ns on run 57 with
# its capture clock 0.46 ns ahead of its launch. The SRAMs' read takes
# 6.95 ns of the 8.33 ns period at the slow corner, and the record unit's
# capture registers stand up to 1.6 mm from rec4's pins (run 51: rec4's
# reads -0.198 ns, rec3's -0.011 ns); the same registers had 5.1 ns of
# setup on their outputs and 2.4 ns of hold on their inputs. Each cell is
# given by
# its slow-corner delay, at least, and its fast-corner delay, at most, on
# one register's clock pin (OpenSTA on the kit's Liberty with 10 fF and
# an 80 ps edge: 0.147 / 0.076, 0.268 / 0.135, 0.348 / 0.179 and
# 0.640 / 0.303 ns). They are chosen in the round, once the clock
# repeaters stand, and the target keeps 0.15 ns for the round's later
# buffers on loaded SRAM outputs (a sg13g2_buf_8 takes about that at the
# slow corner).
#
# The delay also stays within the clock skew limit of the requirements
# (0.6 ns over every register clock pin, checks/clock_skew.tcl): the pin's
# arrival with the cell's largest slow-corner delay must stay skew_room
# under the earliest register's arrival plus that limit. On run 55, a
# sg13g2_dlygate4sd3_1 on rec4's first capture register made it the
# latest sink, 3.074 ns, and skew 0.633 ns; that cell's delay read 0.1 ns
# more extracted than here.
set skew_target      0.15
set skew_out_margin  0.50
set skew_hold_margin 0.10
set skew_limit       0.60
set skew_room        0.12
# cell {slow delay at least, slow delay at most, fast delay at most}
set skew_cells {
  sg13g2_buf_2         {0.13 0.17 0.09}
  sg13g2_dlygate4sd1_1 {0.25 0.31 0.15}
  sg13g2_dlygate4sd2_1 {0.33 0.40 0.20}
  sg13g2_dlygate4sd3_1 {0.60 0.70 0.33}
}

# ----------------------------------------------------------------------------
# Delay cells of the global-route stage
# ----------------------------------------------------------------------------

# The hold relief of the global-route stage judged setup there, where it
# reads 0.3 to 0.6 ns better than sign-off: run 24h kept a delay cell of
# that stage on its worst sign-off path (-0.283 ns), behind a fanout buffer.
# Here the same relief runs again on the extracted parasitics, for the delay
# cells that are not in the test-mode repairs' database, with a wider setup
# limit. Their names come from a session of their own on that database.
set listing_session {
  read_db $::env(LISTING_DATABASE)
  set listing [open $::env(LISTING_FILE) w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $listing [$inst getName]
  }
  close $listing
  exit
}
set ::env(LISTING_DATABASE) $build_dir/4_4_hold_capture.odb
set ::env(LISTING_FILE)     $build_dir/5_3_eco_test_mode_cells.txt
file delete $::env(LISTING_FILE)
set channel [open |[list [info nameofexecutable] -no_init -no_splash -threads 1 << $listing_session 2>@1] r]
read $channel
if {[catch {close $channel}] || ![file exists $::env(LISTING_FILE)]} {
  utl::error FLW 69 "The instances of 4_4_hold_capture.odb were not listed."
}
set listing [open $::env(LISTING_FILE)]
set earlier_cells {}
foreach name [split [read $listing] "\n"] {
  dict set earlier_cells $name 1
}
close $listing
set relief_setup_limit 0.50
set relief_hold_margin 0.10
# Five paths an endpoint: with one, run 24f's round moved one branch of a
# record unit compare off a delay cell, and sign-off's worst path (-0.318
# ns in run 24e) ran through the other. Run 24g, with five, found that
# branch but moved nothing more: its load fails the hold margin without
# the delay, and its cell drives one load, so it gets no copy. Ten paths
# that differ in their pins (flow/hold_relief.tcl): on run 26's routed
# database, ten such paths moved nine loads, among them the branch of
# sign-off's worst path (-0.573 ns), where the plain five moved two.
set relief_paths       10
set relief_moves {}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# A round runs for the forwarded clock delay and for what the routed
# database still misses: setup at the slow corner, hold at either corner,
# or slew, capacitance and fanout. Setup is repaired by sizing and pin
# swaps alone, which keep every net: on run 36's routed database, with
# sign-off's parasitics, they took the worst slack from -0.560 to -0.205
# ns (13 cells resized, 7 swapped; sizing alone -0.384). Buffering a routed
# netlist is left out.
set hold_margin 0.05
set setup_margin 0.10
set setup_worst [sta::worst_slack -corner $slow_corner -max]
set hold_misses [sta::endpoint_violation_count min]
set design_misses [design_miss_count]
utl::report "Setup worst [format %.3f $setup_worst] ns, hold misses: $hold_misses, slew, capacitance and fanout misses: $design_misses"

set changed 0
set rerouted {}
set markers 0
set antenna_nets 0
set largest_move 0.0
set largest_mover none
set delay_gate ""
set delay_cells {}
set round_run [expr {$best_count ne "none" || $setup_worst < $setup_margin || $hold_misses > 0 || $design_misses > 0 ||
                     [llength $test_pins] > 0 || [llength $electrical_pins] > 0 || [llength $clock_far_pins] > 0}]
if {$round_run} {
  set placed {}
  set connected {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set connected [$inst getName] [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
    }]
  }

  # Slew and capacitance are repaired with a margin whenever the round
  # runs: sign-off extracts with its own rules, and run 18, with no miss
  # left here, still had 4 pins over at the slow corner (an SRAM address
  # slew 0.70 ns against 0.60, an SRAM output load 75 fF against 64).
  global_route -start_incremental

  # The clock repeaters go in first, so that the repairs below time the
  # clock as it will be.
  set clock_repeaters 0
  foreach pin_name $clock_far_pins {
    set iterm  [sta::sta_to_db_pin [get_pins $pin_name]]
    set driver [[$iterm getNet] getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    set x [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pin_name] -location [list $x $y] \
      -buffer_name clock_repeater_$clock_repeaters -net_name clock_repeater_net_$clock_repeaters
    # The tool appends a number to the names given, so the new net is
    # taken from the load pin.
    set repeater_net [$iterm getNet]
    set repeater     [[$repeater_net getFirstOutput] getInst]
    if {![string match sg13g2_buf_16 [[$repeater getMaster] getName]]} {
      utl::error FLW 70 "No clock repeater drives $pin_name."
    }
    $repeater_net setSigType CLOCK
    utl::report "Clock repeater [$repeater getName] at [format {%.1f %.1f} $x $y] um for $pin_name"
    incr clock_repeaters
  }
  utl::report "Clock repeaters: $clock_repeaters"

  # Capture registers are chosen with the repeaters in place.
  # The paths are read out first: a pin's slack read later runs the search
  # again and leaves the path objects stale (a crash on run 54).
  set skew_reads {}
  foreach path_end [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $skew_target] {
    set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
    set end   [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$start ne "" && $start ne "NULL" && $end ne "" && $end ne "NULL" &&
        ([string match RM_IHPSG13_* [[[$start getInst] getMaster] getName]] ||
         [string match sg13g2_*df* [[[$start getInst] getMaster] getName]]) &&
        [string match sg13g2_*df* [[[$end getInst] getMaster] getName]] &&
        [[$end getMTerm] getName] eq "D"} {
      lappend skew_reads [$end getInst] [get_property $path_end slack]
    }
  }
  # Earliest rising arrival over the register clock pins that clk alone
  # reaches on its rising edge, as the skew check counts them (registers
  # that a clock multiplexer also gives another clock read that clock's
  # arrival here)
  set earliest_sink 1e9
  foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_register_clock == 1"] {
    if {[lmap clock [get_property $clock_pin clocks] {get_name $clock}] ne "clk"} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[get_property $clock_pin arrival_max_fall] >= $arrival && $arrival < $earliest_sink} {
      set earliest_sink $arrival
    }
  }
  set skew_ceiling [expr {$earliest_sink + $skew_limit - $skew_room}]
  utl::report [format "Capture delays: earliest register clock %.3f ns, latest allowed %.3f ns" \
    $earliest_sink $skew_ceiling]
  set skew_pins {}
  foreach {register slack} $skew_reads {
    set name     [$register getName]
    set clock_pin [get_pins $name/CLK]
    if {[lmap clock [get_property $clock_pin clocks] {get_name $clock}] ne "clk" ||
        [get_property $clock_pin arrival_max_fall] < [get_property $clock_pin arrival_max_rise]} {
      continue
    }
    set need     [expr {$skew_target - $slack}]
    # The smallest cell that covers the need, else the largest, within the
    # room that the skew limit leaves
    set room [expr {$skew_ceiling - [get_property [get_pins $name/CLK] arrival_max_rise]}]
    set cell ""
    foreach {candidate delays} $skew_cells {
      if {[lindex $delays 1] > $room} {
        break
      }
      set cell $candidate
      lassign $delays cell_slow cell_slow_max cell_fast
      if {$cell_slow >= $need} {
        break
      }
    }
    if {$cell eq ""} {
      utl::warn FLW 77 [format "Capture delay %s (%.3f ns) left: %.3f ns of room under the skew limit." $name $slack $room]
      continue
    }
    # Setup on the register's output and hold on each of its data inputs,
    # in the functional mode here and in the test modes from their sessions
    set output_slack [get_property [get_pins $name/Q] slack_max]
    # A scan-data pin is used only in shift, so its hold is mended with delay
    # cells of the test-mode repair instead (run 54: rec4's first capture
    # register had 0.204 ns of hold there, from the chain's previous
    # register, and 2.4 ns at its data pin).
    set hold_slack 1e9
    set scan_hold  1e9
    foreach pin_name {D SCD SCE} {
      set iterm [$register findITerm $pin_name]
      if {$iterm eq "NULL"} {
        continue
      }
      set full "$name/$pin_name"
      set hold [get_property [get_pins $full] slack_min]
      if {$hold eq "INF"} {
        set hold 1e9
      }
      if {[dict exists $::hold_relief_test_slacks $full] && [dict get $::hold_relief_test_slacks $full] < $hold} {
        set hold [dict get $::hold_relief_test_slacks $full]
      }
      if {$hold > $test_window} {
        set hold $test_window
      }
      if {$pin_name eq "SCD"} {
        set scan_hold $hold
      } elseif {$hold < $hold_slack} {
        set hold_slack $hold
      }
    }
    if {$output_slack ne "INF" && $output_slack < $cell_slow + $skew_out_margin} {
      utl::warn FLW 72 [format "Capture delay %s (%.3f ns) left: %.3f ns of setup on its output." $name $slack $output_slack]
      continue
    }
    if {$hold_slack < $cell_fast + $skew_hold_margin} {
      utl::warn FLW 73 [format "Capture delay %s (%.3f ns) left: %.3f ns of hold on its inputs." $name $slack $hold_slack]
      continue
    }
    set clock_net [[$register findITerm CLK] getNet]
    set reason [net_room $clock_net 0 [pin_capacitance $cell A]]
    if {$reason ne ""} {
      utl::warn FLW 93 [format "Capture delay %s (%.3f ns) left: %s on %s." $name $slack $reason [$clock_net getName]]
      continue
    }
    set scan_chain {}
    if {$scan_hold < $cell_fast + $skew_hold_margin} {
      if {[lsearch -exact $test_pins $name/SCD] >= 0} {
        utl::warn FLW 74 [format "Capture delay %s (%.3f ns) left: its scan-data pin is mended already." $name $slack]
        continue
      }
      set scan_need [expr {$cell_fast + $test_margin - $scan_hold}]
      set scan_chain [lindex [quickest_chain $test_cells 2 $scan_need] 0]
      if {$scan_chain eq ""} {
        utl::warn FLW 75 [format "Capture delay %s (%.3f ns) left: %.3f ns of scan hold." $name $slack $scan_hold]
        continue
      }
      lappend test_pins $name/SCD $scan_chain
    }
    lappend skew_pins $name/CLK $cell
    utl::report [format "Capture delay %s: %.3f ns, %s (skew room %.3f, output setup %.3f, input hold %.3f, scan hold %.3f ns%s)" \
      $name $slack $cell $room $output_slack $hold_slack $scan_hold \
      [expr {$scan_chain eq "" ? "" : ", scan-data pin [join $scan_chain {, }]"}]]
  }
  utl::report "Capture delays: [expr {[llength $skew_pins] / 2}]"

  set skew_count 0
  foreach {pin_name cell} $skew_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name read_capture_$skew_count -net_name read_capture_net_$skew_count
    [$iterm getNet] setSigType CLOCK
    incr skew_count
  }
  utl::report "Capture delays: $skew_count"

  repair_design -slew_margin 10 -cap_margin 10
  if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -skip_buffering \
      -skip_gate_cloning -skip_buffer_removal -max_passes 50
    utl::report [format "Setup after sizing: %.3f ns" [sta::worst_slack -corner $slow_corner -max]]
  }
  # The buffer cap ends hold repair with an error (RSZ-0060). The cells it
  # has inserted stay, and what is left shows in the summary.
  if {$hold_misses > 0 && [catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2} message]} {
    utl::warn FLW 64 "Hold repair stopped: $message"
  }

  # Each such net gets a strong buffer. An output over its capacitance
  # limit gets it beside itself, and then drives only a stub. An input with
  # a slow edge gets it halfway along from its driver: beside the driver,
  # a sg13g2_buf_8 still gave an SRAM address pin 0.63 ns over 440 um.
  set electrical_count 0
  set electrical_done  {}
  foreach pin $electrical_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $electrical_done [$net getName]]} {
      continue
    }
    dict set electrical_done [$net getName] 1
    lassign [$driver getAvgXY] found x y
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {($x + $load_x) / 2}]
      set y [expr {($y + $load_y) / 2}]
    }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name electrical_$electrical_count -net_name electrical_net_$electrical_count
    incr electrical_count
  }
  utl::report "Electrical buffers: $electrical_count"

  set test_count 0
  foreach {pin chain} $test_pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name test_hold_$test_count -net_name test_hold_net_$test_count
      incr test_count
    }
  }

  # One round of hold relief, on the delay cells of the global-route stage
  # and of this round's hold repair, after every insert_buffer, since its
  # edits are made by odb (flow/hold_relief.tcl). The nets whose pins it
  # changed are rerouted below with those of new and moved cells.
  set relief_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $earlier_cells $name] && [string match sg13g2_dlygate* [[$inst getMaster] getName]] &&
        ![string match test_hold_* $name] && ![string match ovl_clk_delay_* $name]} {
      dict set relief_cells $name 1
    }
  }
  set ::hold_relief_room net_room
  set relief_moves [hold_relief $slow_corner [list $fast_corner typ_1p20V_25C $slow_corner] \
                      $relief_setup_limit $relief_hold_margin $relief_cells $relief_paths]
  hold_relief_report $report_dir/eco_hold_relief.txt $relief_moves
  utl::report "Hold relief: [llength $relief_moves] loads moved"

  # Late clock sinks. A register whose clock arrives more than the skew
  # limit, less lift_room, after the earliest register's is moved from its
  # clock buffer's output to that buffer's input net, one level up the
  # tree, where its data pins keep lift_setup of setup and lift_hold of
  # hold in every mode for the earlier edge (a sg13g2_buf_16 takes about
  # 0.06 ns at the fast corner). On run 53 the latest sinks were eight of
  # contrast's read_word1 registers, one buffer below the rest of their
  # gated subtree (3.0 ns against 2.35 ns for the earliest, skew 0.650 ns),
  # with 0.76 ns of setup and 0.11 ns of scan-data hold or more. This
  # session reads that skew 0.06 ns wider than the check (run 57), so no
  # further room is kept. The move is an edit by odb, so it comes after
  # the repairs.
  set lift_room   0.0
  set lift_setup  0.20
  set lift_hold   0.10
  set lift_spread 0.05
  set lift_reach  150.0
  set lift_ceiling [expr {$earliest_sink + $skew_limit - $lift_room}]
  set lifts {}
  set lift_pending {}
  foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_register_clock == 1"] {
    if {[lmap clock [get_property $clock_pin clocks] {get_name $clock}] ne "clk"} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[get_property $clock_pin arrival_max_fall] < $arrival || $arrival <= $lift_ceiling} {
      continue
    }
    set iterm    [sta::sta_to_db_pin $clock_pin]
    set register [$iterm getInst]
    set name     [$register getName]
    set driver   [[$iterm getNet] getFirstOutput]
    set buffer   [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]] ||
        [[$buffer findITerm A] getNet] eq "NULL"} {
      utl::warn FLW 78 [format "Late clock sink %s (%.3f ns) left: no clock buffer above it." $name $arrival]
      continue
    }
    set setup 1e9
    set hold  1e9
    foreach pin_name {D SCD SCE} {
      if {[$register findITerm $pin_name] eq "NULL"} {
        continue
      }
      set full "$name/$pin_name"
      set pin_setup [get_property [get_pins $full] slack_max]
      set pin_hold  [get_property [get_pins $full] slack_min]
      if {$pin_name ne "SCD" && $pin_setup ne "INF" && $pin_setup < $setup} {
        set setup $pin_setup
      }
      if {$pin_hold ne "INF" && $pin_hold < $hold} {
        set hold $pin_hold
      }
      if {[dict exists $::hold_relief_test_slacks $full] && [dict get $::hold_relief_test_slacks $full] < $hold} {
        set hold [dict get $::hold_relief_test_slacks $full]
      }
    }
    if {$setup < $lift_setup || $hold < $lift_hold} {
      utl::warn FLW 79 [format "Late clock sink %s (%.3f ns) left: setup %.3f, hold %.3f ns." $name $arrival $setup $hold]
      continue
    }
    # The buffer's input net first, then the other nets at that level of
    # the same branch, nearest first, whose drivers switch within
    # lift_spread of its driver
    set target [[$buffer findITerm A] getNet]
    set choices [list $target]
    set upper [$target getFirstOutput]
    if {$upper ne "NULL" && [string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]] &&
        [[[$upper getInst] findITerm A] getNet] ne "NULL"} {
      set upper_arrival [iterm_arrival $upper]
      set siblings {}
      foreach load [[[[$upper getInst] findITerm A] getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || $cell eq [$upper getInst] ||
            ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          continue
        }
        set output [$cell findITerm X]
        set distance [iterm_distance $iterm $output]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" || $distance > $lift_reach ||
            abs([iterm_arrival $output] - $upper_arrival) > $lift_spread} {
          continue
        }
        lappend siblings [list $distance [$output getNet]]
      }
      foreach entry [lsort -real -index 0 $siblings] {
        lappend choices [lindex $entry 1]
      }
    }
    set chosen  ""
    set reasons {}
    foreach candidate $choices {
      set pending {0 0.0}
      if {[dict exists $lift_pending [$candidate getName]]} {
        set pending [dict get $lift_pending [$candidate getName]]
      }
      set added [expr {[lindex $pending 1] + [load_capacitance $iterm $candidate]}]
      set reason [net_room $candidate 1 $added [lindex $pending 0]]
      if {$reason eq ""} {
        set chosen $candidate
        break
      }
      lappend reasons "$reason on [$candidate getName]"
    }
    if {$chosen eq ""} {
      utl::warn FLW 90 [format "Late clock sink %s (%.3f ns) left: %s." $name $arrival [join $reasons {; }]]
      continue
    }
    dict set lift_pending [$chosen getName] [list [expr {[lindex $pending 0] + 1}] $added]
    lappend lifts $iterm $chosen
    utl::report [format "Late clock sink %s: %.3f ns against %.3f allowed, moved above %s onto %s (setup %.3f, hold %.3f ns)" \
      $name $arrival $lift_ceiling [$buffer getName] [$chosen getName] $setup $hold]
  }
  # The nets that the sinks leave are routed afresh with the rest below
  set lift_nets {}
  set lift_buffers {}
  foreach {iterm net} $lifts {
    set old_net [$iterm getNet]
    lappend lift_nets [$old_net getName]
    dict set lift_buffers [[[$old_net getFirstOutput] getInst] getName] $old_net
    $iterm disconnect
    $iterm connect $net
  }
  utl::report "Late clock sinks moved: [expr {[llength $lifts] / 2}]"

  # A clock buffer whose sinks all moved is removed with its net
  dict for {name net} $lift_buffers {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$block findInst $name]
      set lift_nets [lsearch -all -inline -not -exact $lift_nets [$net getName]]
      odb::dbNet_destroy $net
      utl::report "Clock buffer $name removed: no sink left"
    }
  }

  # The delay goes in last: once the netlist is edited by odb, the repair
  # commands stop on stale parasitics (EST-0104).
  if {$best_count ne "none"} {
    lassign [insert_clock_delay $best_count $delay_cell $mux_cell] delay_gate delay_cells
  }

  # Cells that the round left alone are locked, so that only new and
  # resized cells are legalized and every other route stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
        [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set unplaced {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set unplaced [$inst getName] [$inst getLocation]
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  dict for {name location} $unplaced {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set move [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$move > $largest_move} {
      set largest_move  $move
      set largest_mover $name
    }
  }

  # Wires of every net on a new, resized or moved cell are removed, so that
  # the router takes them afresh.
  # A pin swap keeps the cell and moves nets between its pins.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
        [dict get $connected $name] eq [lmap iterm [$inst getITerms] {
          expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
        }]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set rerouted [$net getName] $net
    }
  }
  foreach name [concat $::hold_relief_nets $lift_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set rerouted $name $net
    }
  }

  # The trunk's ruled nets are routed afresh with the rest. Left in place,
  # the router ripped parts of them up as neighbours and did not join them
  # again: sign-off found clock_trunk_c_0_net open on run 30, and run 31's
  # own extraction showed three trunk nets broken after the ECO, all
  # whole before it.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  utl::report "Nets rerouted: [dict size $rerouted]"

  global_route -end_incremental

  # Every net keeps its guides. The router's first three passes leave nets
  # that still have wires alone, and the later ones need the guides to move
  # a net that crosses a new cell's pins: with guides on the rerouted nets
  # only, run 17 stayed at about 390 Metal2 shorts from the fourth pass on.

  set route_args [list -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args -output_drc $report_dir/eco_drc.rpt
  # Repair rounds repeat while nets are left: in run 26 one round put 8
  # diodes and left one SRAM address net over the ratio after its reroute
  # (320 against 200, found again by sign-off).
  set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.txt]
  for {set antenna_round 1} {$antenna_nets > 0 && $antenna_round <= 3} {incr antenna_round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route {*}$route_args -output_drc $report_dir/eco_drc.rpt
    set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.txt]
    utl::report "Antenna round $antenna_round: $antenna_nets nets left"
  }
  set changed [expr {[llength [$block getInsts]] - [dict size $placed]}]

  set markers 0
  set drc_file [open $report_dir/eco_drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc_file
  utl::report "Router violations left: $markers, antenna nets: $antenna_nets"
}

write_db $build_dir/5_3_eco.odb
if {$round_run} {
  extract_and_load $build_dir/5_3_eco.odb 5_3_eco_after
}

# ----------------------------------------------------------------------------
# Open ruled nets
# ----------------------------------------------------------------------------

# Each ruled net's resistor network in the extracted parasitics must join
# all of its pins. A net whose network falls apart has an open wire.
proc spef_open_nets {spef names} {
  set stream [open $spef]
  set open_nets {}
  set name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index net_name] && [dict exists $names $net_name]} {
      dict set wanted "*$index" $net_name
    }
    if {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set name [expr {[info exists wanted] && [dict exists $wanted $index] ? [dict get $wanted $index] : ""}]
      array unset parent
      set nodes {}
      set section ""
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
      continue
    }
    if {$section eq "CONN" && [regexp {^\*[IP] (\S+)} $line -> node]} {
      lappend nodes $node
      set parent($node) $node
    } elseif {$section eq "RES" && [regexp {^\d+ (\S+) (\S+) } $line -> first second]} {
      foreach node [list $first $second] {
        if {![info exists parent($node)]} {
          set parent($node) $node
        }
      }
      set root_first [spef_root parent $first]
      set root_second [spef_root parent $second]
      set parent($root_first) $root_second
    } elseif {[regexp {^\*END} $line]} {
      set roots {}
      foreach node $nodes {
        dict set roots [spef_root parent $node] 1
      }
      if {[dict size $roots] != 1} {
        lappend open_nets $name
      }
      set name ""
    }
  }
  close $stream
  return $open_nets
}

proc spef_root {table_name node} {
  upvar $table_name table
  while {$table($node) ne $node} {
    set node $table($node)
  }
  return $node
}

set ruled_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set ruled_nets [$net getName] 1
  }
}
set checked_spef $build_dir/[expr {$round_run ? "5_3_eco_after" : "5_3_eco_before"}].spef
set open_ruled [spef_open_nets $checked_spef $ruled_nets]
if {[llength $open_ruled] > 0} {
  utl::warn FLW 71 "Ruled nets open after the ECO: [join $open_ruled {, }]"
}

# ----------------------------------------------------------------------------
# Electrical limits after the round
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout in every mode and corner, one session each,
# on the database as written. Output pads that face the board are left to
# sign-off, which holds them to their tables' range; antenna diodes count
# as no load. Any other pin over a limit fails the stage.
set electrical_session {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      continue
    }
    if {$kind eq ""} {
      puts "ELECTRICAL unparsed $line"
      continue
    }
    if {$kind eq "fanout"} {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set value [net_fanout [$iterm getNet]]
      if {$value <= $limit} {
        continue
      }
    }
    puts "ELECTRICAL $kind $pin $limit $value"
  }
  puts "ELECTRICAL end"
}

set electrical_modes {func capture shift mbist}
set electrical_jobs {}
foreach mode $electrical_modes {
  foreach {corner sram_corner io_corner} $corners {
    lappend electrical_jobs $mode $corner
  }
}
set electrical_misses {}
set electrical_checked 0
while {[llength $electrical_jobs] > 0} {
  set running {}
  foreach {mode corner} [lrange $electrical_jobs 0 [expr {2 * $::env(NUM_THREADS) - 1}]] {
    set ::env(SESSION_CORNER) $corner
    set script "[list proc net_fanout {net} [info body net_fanout]]\n$electrical_session"
    lappend running $mode $corner [start_session $script $build_dir/5_3_eco.odb $checked_spef \
                                     sdc/bfd_chip_$mode.sdc]
  }
  set electrical_jobs [lrange $electrical_jobs [expr {2 * $::env(NUM_THREADS)}] end]
  foreach {mode corner channel} $running {
    set log [read $channel]
    set status [catch {close $channel}]
    set log_name $report_dir/eco_electrical_${mode}_$corner.log
    set log_file [open $log_name w]
    puts $log_file $log
    close $log_file
    if {$status || ![regexp -line {^ELECTRICAL end$} $log] || [regexp -line {^ELECTRICAL unparsed} $log]} {
      utl::error FLW 94 "Electrical check of $mode at $corner failed, see $log_name."
    }
    foreach line [split $log "\n"] {
      if {[regexp {^ELECTRICAL (slew|capacitance|fanout) (\S+) (\S+) (\S+)$} $line -> kind pin limit value] &&
          ![string match */pad $pin]} {
        lappend electrical_misses [list $mode $corner $kind $pin $limit $value]
      }
    }
    incr electrical_checked
  }
}
set electrical_file [open $report_dir/eco_electrical.txt w]
puts $electrical_file [format "%-8s %-18s %-12s %-60s %8s %8s" mode corner check pin limit value]
foreach miss $electrical_misses {
  puts $electrical_file [format "%-8s %-18s %-12s %-60s %8s %8s" {*}$miss]
}
close $electrical_file
utl::report "Electrical check: $electrical_checked sessions, [llength $electrical_misses] pins over a limit"

# ----------------------------------------------------------------------------
# Overlay timing after the round
# ----------------------------------------------------------------------------

set after_spef $build_dir/[expr {$round_run ? "5_3_eco_after" : "5_3_eco_before"}].spef
set overlay_after [overlay_slack $build_dir/5_3_eco.odb $after_spef [lmap job $jobs {lreplace $job 2 2 {}}]]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set after [slack_line "after"]
set report [open $report_dir/eco_summary.txt w]
puts $report "Without the overlay outputs, judged below, and hold on ovl_div, left to sign-off"
puts $report $before
puts $report $after
puts $report [format "%-28s %d" "hold misses before" $hold_misses]
puts $report [format "%-28s %d" "electrical misses before" $design_misses]
puts $report [format "%-28s %d" "electrical misses after" [design_miss_count]]
puts $report [format "%-28s %d" "electrical pins, extracted" [llength $electrical_pins]]
puts $report [format "%-28s %d" "slow edges on setup paths" [dict size $slow_edge_pins]]
puts $report [format "%-28s %d" "hold relief, loads moved" [llength $relief_moves]]
puts $report [format "%-28s %d" "test-mode hold pins" [expr {[llength $test_pins] / 2}]]
puts $report [format "%-28s %d" "cells added" $changed]
puts $report [format "%-28s %.1f um (%s)" "largest legalization move" $largest_move $largest_mover]
puts $report [format "%-28s %d" "nets rerouted" [dict size $rerouted]]
puts $report [format "%-28s %d" "router violations left" $markers]
puts $report [format "%-28s %d" "antenna nets left" $antenna_nets]
puts $report [format "%-28s %d of %d" "ruled nets open" [llength $open_ruled] [dict size $ruled_nets]]
puts $report [format "%-28s %d in %d sessions" "electrical misses, written" [llength $electrical_misses] $electrical_checked]
puts $report ""
if {$best_count eq "none"} {
  puts $report "Forwarded clock delay: none inserted"
} else {
  puts $report "Forwarded clock delay: after $delay_gate, $best_count x $delay_cell behind $mux_cell on test_mode"
  puts $report "  [join [lmap inst $delay_cells {$inst getName}] { }]"
}
puts $report [format "Predicted worst overlay slack, func, every corner: %.3f ns" $best_margin]
puts $report ""
puts $report "Overlay outputs, worst slack in ns, one corner a session, extracted parasitics"
puts $report [format "%-8s %-18s %9s %9s %9s %9s  %s" mode corner "setup" "setup" "hold" "hold" "worst ports after"]
puts $report [format "%-8s %-18s %9s %9s %9s %9s" "" "" before after before after]
foreach mode $overlay_modes {
  foreach corner $overlay_corners {
    if {![dict exists $overlay_before $mode $corner]} {
      continue
    }
    set row [list $mode $corner]
    set ports {}
    foreach side {max min} {
      foreach table [list $overlay_before $overlay_after] {
        set figure {- -}
        if {[dict exists $table $mode $corner extracted $side]} {
          set figure [dict get $table $mode $corner extracted $side]
          lset figure 0 [format %.3f [lindex $figure 0]]
        }
        lappend row [lindex $figure 0]
      }
      lappend ports [lindex $figure 1]
    }
    puts $report [format "%-8s %-18s %9s %9s %9s %9s  %s" {*}$row [join $ports " / "]]
  }
}
close $report

report_checks -path_delay max -corner $slow_corner -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 > $report_dir/eco_paths_setup.txt
report_checks -path_delay min -corner $fast_corner -group_path_count 3 \
  -digits 3 > $report_dir/eco_paths_hold.txt

if {[llength $electrical_misses] > 0} {
  utl::error FLW 95 "[llength $electrical_misses] pins over a slew, capacitance or fanout limit after the ECO, see $report_dir/eco_electrical.txt."
}
