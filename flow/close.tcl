# ============================================================================
# close.tcl : closing round on the ECO's routed database
# ============================================================================

# The ECO (flow/eco.tcl) picks its buffers and capture delays from the
# routed database before its repairs, and judges them only once its round
# is routed and extracted. On run 66 that left two things, both read on
# its extracted parasitics after the round:
# - setup -0.518 ns on 17 endpoints of the record unit's accumulate loop,
#   whose gates (sg13g2_nor2_2, sg13g2_nand2_2, sg13g2_a21oi_2, the
#   largest of their kinds) each drive 0.06 to 0.12 pF to the next one,
#   with edges of 0.42 to 0.76 ns;
# - clock skew 0.709 ns at the slow corner against the 0.6 ns of the
#   requirements (checks/clock_skew.tcl): its capture delays took seven of
#   the filter bank's product registers off one leaf, whose four other
#   registers then arrived at 2.421 ns, 0.094 ns before the earliest sink
#   that the ECO had measured its skew room from.
# This round starts from that extracted state. It swaps the tree's
# balancing delay cells that make missing paths launch late for a smaller
# cell, puts delay cells ahead of each register clock pin that arrives
# more than skew_target before the latest register's and ahead of each
# register that misses setup by a little, where the register's outputs
# keep setup and its inputs hold, puts a strong buffer on each slow edge
# of a path near or past the setup limit, and then sizes; it routes the
# changed nets and extracts again, as the ECO does. Two rounds run, the
# second on the first one's extracted result.

source flow/tech.tcl
# A round reads the database before it (CLOSE_FROM) with the extracted
# parasitics that its stage wrote, and writes CLOSE_TO; CLOSE_ROUND names
# its cells and nets apart from another round's.
set close_from  $::env(CLOSE_FROM)
set close_to    $::env(CLOSE_TO)
set close_round $::env(CLOSE_ROUND)
read_db $build_dir/$close_from.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C

# As in the ECO: the overlay outputs and the registers on ovl_div are
# judged in sessions of one corner, by the ECO and by sign-off.
set_false_path -to [get_ports {ovl_data* ovl_valid ovl_line_start}]
set_false_path -hold -to [get_clocks ovl_div]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The ECO's extraction of its own database, and for the round's result the
# same extraction again: sign-off's rules, cut resistances and capacitance
# spread, read from flow/eco.tcl so that the two stages cannot drift apart.
set stream [open flow/eco.tcl]
set eco_text [read $stream]
close $stream
foreach name {extract_cuts extract_spread} {
  if {![regexp -line "^set $name +(\\{.*\\})\$" $eco_text - value]} {
    utl::error FLW 110 "No $name in flow/eco.tcl."
  }
  set $name [lindex $value 0]
}
if {![regexp {\nset extract_session (\{.*?\n\})\n} $eco_text - value]} {
  utl::error FLW 111 "No extract_session in flow/eco.tcl."
}
set extract_session [lindex $value 0]

proc load_spefs {spef} {
  global corners
  foreach {corner sram_corner io_corner} $corners {
    set file [file rootname $spef]_$corner.spef
    if {![file exists $file]} {
      utl::error FLW 112 "No extracted parasitics $file."
    }
    read_spef -corner $corner $file
  }
}

proc extract_and_load {database name} {
  global build_dir platform_dir report_dir extract_session extract_cuts extract_spread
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
  set log_file [open $report_dir/${::close_to}_extract_$name.log w]
  puts $log_file $log
  close $log_file
  if {$status || ![file exists $spef]} {
    utl::error FLW 113 "Extraction of $database failed, see $report_dir/${::close_to}_extract_$name.log."
  }
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    utl::error FLW 114 "No *C_UNIT 1 PF line in $spef."
  }
  dict for {corner scale} $extract_spread {
    set stream [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $stream
  }
  load_spefs $spef
}

load_spefs $build_dir/${close_from}_after.spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc slack_line {label} {
  global slow_corner fast_corner
  return [format "%-12s setup WNS %8.3f TNS %10.2f (slow)  hold WNS %7.3f TNS %8.2f (fast)" $label \
    [sta::worst_slack -corner $slow_corner -max] [sta::total_negative_slack -corner $slow_corner -max] \
    [sta::worst_slack -corner $fast_corner -min] [sta::total_negative_slack -corner $fast_corner -min]]
}

# Rising arrivals of the register clock pins that clk alone reaches on its
# rising edge, as checks/clock_skew.tcl counts them, without on-chip
# variation: {pin arrival ...}. The derates of the board constraints are
# set again afterwards from their own lines.
set stream [open sdc/bfd_board.sdc]
set derate_lines [regexp -all -inline -line {^set_timing_derate .*$} [read $stream]]
close $stream
if {[llength $derate_lines] == 0} {
  utl::error FLW 117 "No set_timing_derate line in sdc/bfd_board.sdc."
}
proc register_clock_arrivals {} {
  global derate_lines
  unset_timing_derate
  set arrivals {}
  foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_register_clock == 1"] {
    if {[lmap clock [get_property $clock_pin clocks] {get_name $clock}] ne "clk"} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[get_property $clock_pin arrival_max_fall] >= $arrival} {
      lappend arrivals [get_full_name $clock_pin] $arrival
    }
  }
  foreach line $derate_lines {
    eval $line
  }
  return $arrivals
}

proc skew_line {label} {
  set arrivals [register_clock_arrivals]
  set values [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest   [tcl::mathfunc::max {*}$values]
  return [format "%-12s register clock %.3f to %.3f ns, skew %.3f ns (slow, no derate)" \
    $label $earliest $latest [expr {$latest - $earliest}]]
}

set before [slack_line before]
set skew_before [skew_line before]
utl::report $before
utl::report $skew_before

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

global_route -start_incremental
set placed {}
set connected {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set connected [$inst getName] [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
}
# ----------------------------------------------------------------------------
# Launch clock advance
# ----------------------------------------------------------------------------

# The tree's balancing delay cells (clock_delay_*, flow/cts.tcl) hold some
# subtrees back to the latest gated branch. Where such a cell lies on the
# launch clock of a path that misses setup and not on its capture clock,
# it is swapped for a sg13g2_buf_2, if the registers below it keep
# advance_margin of setup at their data pins and of hold at their outputs
# beyond the delay it takes off (its present slow-corner delay less 0.10
# ns, the least that a sg13g2_buf_2 took on a tree net of run 66). On run
# 66 both missing paths, final_merge[23] to the accumulators and
# wrap_count_5[2] to sum_fix_6[15], were launched 0.30 ns late by
# clock_delay_3423142 (sg13g2_dlygate4sd1_1) and captured 0.45 ns earlier.
set advance_cell   sg13g2_buf_2
set advance_least  0.10
set advance_margin 0.05

# Instances from a clock pin up to the clock's source, nearest first
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Registers below a clock net
proc clock_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend registers $inst
      continue
    }
    foreach pin {X GCLK} {
      set output [$inst findITerm $pin]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend registers {*}[clock_registers [$output getNet]]
      }
    }
  }
  return $registers
}

set advance_candidates {}
foreach path_end [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
  set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
  set end   [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$start eq "" || $start eq "NULL" || $end eq "" || $end eq "NULL"} {
    continue
  }
  set launch_clock  [[$start getInst] findITerm CLK]
  set capture_clock [[$end getInst] findITerm CLK]
  if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
    continue
  }
  set capture_chain [clock_chain $capture_clock]
  foreach inst [clock_chain $launch_clock] {
    if {[lsearch -exact $capture_chain $inst] < 0 && [string match clock_delay_* [$inst getName]] &&
        [string match sg13g2_dlygate4sd* [[$inst getMaster] getName]]} {
      dict set advance_candidates [$inst getName] $inst
    }
  }
}
set advance_count 0
dict for {name inst} $advance_candidates {
  set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  set taken [expr {$delay - $advance_least}]
  set setup 1e9
  set hold  1e9
  set registers [clock_registers [[$inst findITerm X] getNet]]
  foreach register $registers {
    set register_name [$register getName]
    set slack [get_property [get_pins $register_name/D] slack_max]
    if {$slack ne "INF" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property [get_pins $register_name/Q] slack_min]
    if {$slack ne "INF" && $slack < $hold} {
      set hold $slack
    }
  }
  if {$setup < $taken + $advance_margin || $hold < $taken + $advance_margin} {
    utl::warn FLW 118 [format "Launch clock delay %s (%.3f ns, %d registers) kept: data setup %.3f, output hold %.3f ns." \
      $name $delay [llength $registers] $setup $hold]
    continue
  }
  utl::report [format "Launch clock delay %s: %s, %.3f ns, for %s (%d registers, data setup %.3f, output hold %.3f ns)" \
    $name [[$inst getMaster] getName] $delay $advance_cell [llength $registers] $setup $hold]
  $inst swapMaster [[ord::get_db] findMaster $advance_cell]
  incr advance_count
}
utl::report "Launch clock delays swapped: $advance_count"

# ----------------------------------------------------------------------------
# Early clock sinks
# ----------------------------------------------------------------------------

# A register clock pin that arrives more than skew_target before the
# latest one gets sg13g2_buf_2 cells ahead of it, one at a time and each
# timed once it stands, until it arrives within skew_target, up to
# early_chain cells, while its outputs keep delay_setup of setup and its
# data pins delay_hold of hold after the next cell (the flow's
# constraints leave scan_en free, so the scan-data pins are timed here
# too). Each cell is taken to cost 0.17 ns of setup and 0.09 ns of hold
# (flow/eco.tcl's figures), or what the last one cost here if more; this
# session reads the cells' delays low, since their new nets are not yet
# extracted (see the late captures below). On run
# 66's database a first try that chose one cell by that table's least
# slow delay, 0.13 ns, put one sg13g2_buf_2 on each of the four registers
# at 2.42 ns, which then took 0.095 ns, and the skew stayed at 0.614 ns.
# The hold margin is the ECO's. The skew_target keeps 0.02 ns of the 0.6
# ns limit for the routing of the new cells: on run 66, 371 registers
# arrived between 0.55 and 0.58 ns before the latest one, and only six
# more than 0.58. The arrivals here carry the constraints' late derate,
# so the target is scaled by the ratio of the skew with derate to the
# skew without.
set skew_target 0.58
set delay_setup 0.30
set delay_hold  0.05
set early_cell  sg13g2_buf_2
set early_chain 3
set plain_arrivals [register_clock_arrivals]
set plain_latest   [tcl::mathfunc::max {*}[dict values $plain_arrivals]]
set plain_earliest [tcl::mathfunc::min {*}[dict values $plain_arrivals]]
set derated_arrivals {}
set derated_latest   -1e9
set derated_earliest 1e9
foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_register_clock == 1"] {
  set pin_name [get_full_name $clock_pin]
  if {![dict exists $plain_arrivals $pin_name]} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  dict set derated_arrivals $pin_name $arrival
  set derated_latest   [expr {max($derated_latest, $arrival)}]
  set derated_earliest [expr {min($derated_earliest, $arrival)}]
}
set derate_ratio [expr {($derated_latest - $derated_earliest) / ($plain_latest - $plain_earliest)}]
set skew_floor [expr {$derated_latest - $derate_ratio * $skew_target}]
utl::report [format "Early clock sinks: latest register clock %.3f ns (%.3f with derate), earliest allowed %.3f ns with derate (ratio %.3f)" \
  $plain_latest $derated_latest $skew_floor $derate_ratio]

proc pin_slack {register pins kind} {
  set worst 1e9
  set name [$register getName]
  foreach pin $pins {
    if {[$register findITerm $pin] ne "NULL" && [[$register findITerm $pin] getNet] ne "NULL"} {
      set slack [get_property [get_pins $name/$pin] $kind]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set early_count 0
dict for {pin_name arrival} $derated_arrivals {
  if {$arrival >= $skew_floor} {
    continue
  }
  set iterm    [sta::sta_to_db_pin [get_pins $pin_name]]
  set register [$iterm getInst]
  set name     [$register getName]
  set setup_cost 0.17
  set hold_cost  0.09
  set cells {}
  for {set k 0} {$k < $early_chain} {incr k} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival >= $skew_floor} {
      break
    }
    set setup [pin_slack $register {Q Q_N} slack_max]
    set hold  [pin_slack $register {D SCD SCE} slack_min]
    if {$setup - $setup_cost < $delay_setup || $hold - $hold_cost < $delay_hold} {
      utl::warn FLW 115 [format "Early clock sink %s (%.3f ns) left after %d cells: output setup %.3f, input hold %.3f ns." \
        $name $arrival $k $setup $hold]
      break
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $early_cell -load_pins [get_pins $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name close_${close_round}_clock_delay_$early_count -net_name close_${close_round}_clock_delay_net_$early_count
    [$iterm getNet] setSigType CLOCK
    incr early_count
    set setup_cost [expr {max(0.17, $setup - [pin_slack $register {Q Q_N} slack_max])}]
    set hold_cost  [expr {max(0.09, $hold - [pin_slack $register {D SCD SCE} slack_min])}]
    lappend cells [format %.3f [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $arrival}]]
  }
  utl::report [format "Early clock sink %s: %.3f ns with derate, %d cells of %s ns, now %.3f ns" \
    $name [dict get $derated_arrivals $pin_name] [llength $cells] [join $cells {, }] \
    [get_property [get_pins $pin_name] arrival_max_rise]]
}
utl::report "Early clock sink cells: $early_count"

# ----------------------------------------------------------------------------
# Late captures
# ----------------------------------------------------------------------------

# A register whose data pin misses setup by less than late_reach gets
# sg13g2_buf_2 cells ahead of its clock pin, one at a time and each timed
# once it stands, until the pin has late_margin of setup, up to
# early_chain cells, while its outputs keep delay_setup of setup and its
# data pins delay_hold of hold after the next cell, and its clock stays
# no later than the latest register clock, so that the skew does not
# grow. Each cell is taken to cost 0.17 ns of clock and output setup and
# 0.09 ns of hold, or what the last one cost here if more: once routed,
# the cells took 0.145 to 0.159 ns each, where this session, with their
# new nets not yet extracted, read about 0.098 ns, and a try that trusted
# that reading took the latest register clock from 3.131 to 3.243 ns
# (three cells on g_accumulator[1].accumulator_q[201]). This runs on the extracted wires, before the slow edges are
# buffered. On run 66's database after one round, the one path left,
# wrap_count_5[2] to sum_fix_6[15] (-0.107 ns, forty gates of an adder),
# was captured 0.46 ns before its launch. Registers that take an SRAM's
# output are the ECO's (its capture delays), and are left alone here.
set late_reach  0.30
set late_margin 0.05
set late_count  0
foreach path_end [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
  set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
  set end   [sta::sta_to_db_pin [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {$start eq "" || $start eq "NULL" || $end eq "" || $end eq "NULL" || $slack < -$late_reach ||
      ![string match sg13g2_*df* [[[$start getInst] getMaster] getName]] ||
      ![string match sg13g2_*df* [[[$end getInst] getMaster] getName]] || [[$end getMTerm] getName] ne "D"} {
    continue
  }
  lappend late_ends [$end getInst]
}
if {![info exists late_ends]} {
  set late_ends {}
}
foreach register [lsort -unique $late_ends] {
  set name     [$register getName]
  set iterm    [$register findITerm CLK]
  set pin_name $name/CLK
  set setup_cost 0.17
  set hold_cost  0.09
  set clock_cost 0.17
  set cells {}
  set first_slack [get_property [get_pins $name/D] slack_max]
  for {set k 0} {$k < $early_chain} {incr k} {
    set data_slack [get_property [get_pins $name/D] slack_max]
    if {$data_slack >= $late_margin} {
      break
    }
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set setup [pin_slack $register {Q Q_N} slack_max]
    set hold  [pin_slack $register {D SCD SCE} slack_min]
    if {$setup - $setup_cost < $delay_setup || $hold - $hold_cost < $delay_hold ||
        $arrival + $clock_cost > $derated_latest} {
      utl::warn FLW 119 [format "Late capture %s (%.3f ns) left after %d cells: output setup %.3f, input hold %.3f ns, clock %.3f ns." \
        $name $data_slack $k $setup $hold $arrival]
      break
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $early_cell -load_pins [get_pins $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name close_${close_round}_capture_$late_count -net_name close_${close_round}_capture_net_$late_count
    [$iterm getNet] setSigType CLOCK
    incr late_count
    set setup_cost [expr {max(0.17, $setup - [pin_slack $register {Q Q_N} slack_max])}]
    set hold_cost  [expr {max(0.09, $hold - [pin_slack $register {D SCD SCE} slack_min])}]
    set delay      [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $arrival}]
    set clock_cost [expr {max(0.17, $delay)}]
    lappend cells [format %.3f $delay]
  }
  utl::report [format "Late capture %s: setup %.3f ns, %d cells of %s ns, now %.3f ns" \
    $name $first_slack [llength $cells] [join $cells {, }] [get_property [get_pins $name/D] slack_max]]
}
utl::report "Late capture cells: $late_count"

# ----------------------------------------------------------------------------
# Slow edges
# ----------------------------------------------------------------------------

# On each path within slow_edge_slack of the setup limit, a load pin whose
# edge is slower than slow_edge_limit gets a sg13g2_buf_8 on its net. A
# weak driver (no buffer or inverter of strength 4 or more) gets it beside
# itself, so that it drives only a stub; a strong one, halfway to the
# load, where the wire's resistance is split. On run 66 the worst path
# had four such edges, of 0.42 to 0.76 ns, each costing 0.3 to 0.5 ns in
# the next gate as well (sign-off's slow corner). The second round takes
# only edges over 0.45 ns: its one edge over 0.35 ns on a first try, 0.36
# ns at the loads of a sg13g2_xor2_1 on 27 fF, got a buffer that took
# 0.24 ns and made its path 0.19 ns slower (-0.101 ns where its late
# capture had read 0.069 ns).
set slow_edge_limit [expr {$close_round == 1 ? 0.35 : 0.45}]
set slow_edge_slack 0.10
set slow_edge_nets  {}
foreach path_end [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $slow_edge_slack] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $slow_edge_nets [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match RM_IHPSG13_* [[[$driver getInst] getMaster] getName]] ||
        [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[get_property $pin slew_max] > $slow_edge_limit} {
      dict set slow_edge_nets [$net getName] [list $iterm [get_property $pin slew_max]]
    }
  }
}
set slow_edge_count 0
dict for {net_name entry} $slow_edge_nets {
  lassign $entry iterm slew
  set net    [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  lassign [$driver getAvgXY] found x y
  set placement beside
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [$master getName] -> kind strength] && $strength >= 4} {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {($x + $load_x) / 2}]
    set y [expr {($y + $load_y) / 2}]
    set placement halfway
  }
  insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name close_${close_round}_edge_$slow_edge_count -net_name close_${close_round}_edge_net_$slow_edge_count
  utl::report [format "Slow edge %s: %.3f ns, driven by %s, buffer %s" \
    $net_name $slew [$master getName] $placement]
  incr slow_edge_count
}
utl::report "Slow edges buffered: $slow_edge_count"

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Sizing and pin swaps, last, keep every net. They are judged on the
# extracted wires, with the new buffers' nets unextracted.
set setup_margin 0.10
if {[sta::worst_slack -corner $slow_corner -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -max_passes 50
}
set after_sizing [slack_line "sized"]
utl::report $after_sizing

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

# As in the ECO: cells left alone are locked while the new and resized
# ones are legalised, and every net on a new, resized, moved or rewired
# cell is routed afresh, with the trunk's ruled nets. A resized cell that
# legalisation moves more than size_move_limit takes its old size and
# place back, and legalisation runs again: the first try of this round
# moved a resized gate of the worst path 96.9 um, and the path went from
# 0.000 ns at sizing to -0.142 ns extracted. A limit of 10 um (the third
# try) set back 14 of 28 resized cells, among them a fanout buffer of the
# next worst path that had moved 20.8 um, which then missed by 0.205 ns.
# Letting the cells beside the
# changes move as well (a second try, 905 cells within 12 um) left their
# neighbours' wires in the way: 11,369 router violations after the first
# pass and still 4,000 after the fourth, where the first try had 589 and
# 13, so that try was stopped.
set size_move_limit 25.0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
      [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $placed $name] master_name location
  if {$master_name eq [[$inst getMaster] getName]} {
    continue
  }
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set move [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$move <= $size_move_limit} {
    continue
  }
  utl::report [format "Resized cell %s moved %.1f um: %s kept" $name $move $master_name]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $inst setLocation $x0 $y0
  incr reverted
}
if {$reverted > 0} {
  detailed_placement
}
utl::report "Resized cells set back: $reverted"
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set largest_move 0.0
set largest_mover none
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master_name location
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set move [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$move > $largest_move} {
      set largest_move $move
      set largest_mover $name
    }
    if {[dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
        [dict get $connected $name] eq [lmap iterm [$inst getITerms] {
          expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
        }]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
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

set route_args [list -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args -output_drc $report_dir/${close_to}_drc.rpt
set antenna_nets [check_antennas -report_file $report_dir/${close_to}_antennas.txt]
for {set antenna_round 1} {$antenna_nets > 0 && $antenna_round <= 3} {incr antenna_round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route {*}$route_args -output_drc $report_dir/${close_to}_drc.rpt
  set antenna_nets [check_antennas -report_file $report_dir/${close_to}_antennas.txt]
  utl::report "Antenna round $antenna_round: $antenna_nets nets left"
}
set markers 0
set drc_file [open $report_dir/${close_to}_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc_file
utl::report "Router violations left: $markers, antenna nets: $antenna_nets"
if {$markers > 0} {
  utl::error FLW 116 "The closing round left $markers router violations, see $report_dir/${close_to}_drc.rpt."
}

write_db $build_dir/$close_to.odb
extract_and_load $build_dir/$close_to.odb ${close_to}_after

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical_text [sta::redirect_string_end]
set electrical_misses [regexp -all {\(VIOLATED\)} $electrical_text]

set after [slack_line after]
set skew_after [skew_line after]
set report [open $report_dir/${close_to}_summary.txt w]
puts $report "Closing round $close_round on $close_from.odb, func constraints of the flow, extracted parasitics"
puts $report $before
puts $report $after_sizing
puts $report $after
puts $report $skew_before
puts $report $skew_after
puts $report "slow edges buffered          $slow_edge_count"
puts $report "launch clock delays swapped  $advance_count"
puts $report "early clock sink cells       $early_count"
puts $report "late capture cells          $late_count"
puts $report "resized cells set back       $reverted"
puts $report "cells added                  [expr {[llength [$block getInsts]] - [dict size $placed]}]"
puts $report [format "largest legalization move    %.1f um (%s)" $largest_move $largest_mover]
puts $report "nets rerouted                [dict size $rerouted]"
puts $report "router violations left       $markers"
puts $report "antenna nets left            $antenna_nets"
puts $report "slew and capacitance misses  $electrical_misses (func, loaded corners; every mode is sign-off's)"
close $report
utl::report $after
utl::report $skew_after

report_checks -path_delay max -corner $slow_corner -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $report_dir/${close_to}_paths_setup.txt
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $report_dir/${close_to}_paths_hold.txt
