# ============================================================================
# clock_skew.tcl : clk insertion, skew and SRAM clock advance
# ============================================================================

set database   build/flow/6_final.odb
set check_dir  build/checks
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
if {[info exists ::env(CHECK_DIR)]} {
  set check_dir $::env(CHECK_DIR)
}
file mkdir $check_dir

set insertion_limit 3.5
set skew_limit      0.6
set advance_limit   0.3
set corners         {slow_1p08V_125C fast_1p32V_m40C}

# ============================================================================
# One corner, in a session of its own
# ============================================================================

# A session with several corners mixes their latencies, so each corner is
# measured by this script run again with CLOCK_SKEW_CORNER set, and the
# first run judges what they wrote.
if {[info exists ::env(CLOCK_SKEW_CORNER)]} {
  set corner       $::env(CLOCK_SKEW_CORNER)
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set io_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
  set sram_corner  [string map {m40C m55C} $corner]
  set io_corner    [dict get {
    slow_1p08V_125C slow_1p08V_3p0V_125C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C
  } $corner]
  set table        $check_dir/clock_skew_$corner.tsv
  set output       [open $table.part w]

  # --------------------------------------------------------------------------
  # Views, database and constraints
  # --------------------------------------------------------------------------

  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
  read_liberty $io_dir/lib/sg13g2_io_$io_corner.lib
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
  }
  read_liberty views/bfd_pmon_$corner.lib
  read_db $database

  set ::clock_tree_built 1
  read_sdc sdc/bfd_chip_func.sdc
  # The tree is judged as built, so on-chip variation is left out.
  unset_timing_derate
  source $platform_dir/setRC.tcl

  set block  [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # The cut resistances and the capacitance spread are read from the ECO
    # script, so that this check and the ECO extract exactly as sign-off does
    # and cannot drift apart.
    set stream [open flow/eco.tcl]
    set eco_text [read $stream]
    close $stream
    foreach name {extract_cuts extract_spread} {
      if {![regexp -line "^set $name +(\\{.*\\})\$" $eco_text - value]} {
        error "clock_skew: no $name in flow/eco.tcl"
      }
      set $name [lindex $value 0]
    }
    set spread [dict get $extract_spread $corner]

    foreach {layer ohms} $extract_cuts {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

    # The timer sees the extraction only through a SPEF, whose capacitance
    # unit carries the corner's spread.
    set spef $check_dir/clock_skew_$corner.spef
    write_spef $spef
    set stream [open $spef]
    set text [read $stream]
    close $stream
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
      error "clock_skew: no *C_UNIT 1 PF line in $spef"
    }
    set stream [open $spef w]
    puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $spread PF"] $text]
    close $stream
    unset text
    read_spef $spef
    puts $output "parasitics\textracted, cut resistances, capacitance x$spread"
  } else {
    estimate_parasitics -placement
    puts $output "parasitics\testimated from placement"
  }

  # --------------------------------------------------------------------------
  # Sinks of clk
  # --------------------------------------------------------------------------

  set period     [get_property [get_clocks clk] period]
  set half       [expr {$period / 2.0}]

  proc on_clk {pin} {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "clk"} {
        return 1
      }
    }
    return 0
  }

  # A sink behind an inverting stage is reached by the falling edge of clk,
  # half a period later, and its rising arrival counts from there.
  proc is_inverted {pin} {
    return [expr {[get_property $pin arrival_max_fall] < [get_property $pin arrival_max_rise]}]
  }

  proc insertion {pin} {
    global half
    set rise [get_property $pin arrival_max_rise]
    if {[is_inverted $pin]} {
      return [expr {$rise - $half}]
    }
    return $rise
  }

  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[on_clk $pin]} {
      lappend sinks $pin
    }
  }
  set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set sram_pins {}
  foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {[string match *CLK [get_property $pin lib_pin_name]] && [on_clk $pin]} {
        lappend sram_pins $pin
        if {[lsearch -exact $sinks $pin] < 0} {
          lappend sinks $pin
        }
      }
    }
  }

  set pad_arrival [get_property [get_pins u_pad_clk/p2c] arrival_max_rise]
  puts $output "pad\t$pad_arrival"
  foreach pin $sinks {
    set kind [expr {[lsearch -exact $sram_pins $pin] >= 0 ? "sram" : "register"}]
    set edge [expr {[is_inverted $pin] ? "fall" : "rise"}]
    puts $output "sink\t$kind\t[get_full_name $pin]\t[insertion $pin]\t$edge"
  }

  # --------------------------------------------------------------------------
  # Registers around each SRAM
  # --------------------------------------------------------------------------

  # The registers that drive an SRAM's inputs or take its outputs, on clk.
  foreach sram $srams {
    set inputs  [get_pins -of_objects $sram -filter "direction == input"]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    set ends    [concat \
      [get_fanin -to $inputs -startpoints_only -flat] \
      [get_fanout -from $outputs -endpoints_only -flat]]
    array unset neighbours
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] eq [get_full_name $sram]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        if {[on_clk $clock_pin]} {
          set neighbours([get_full_name $clock_pin]) [insertion $clock_pin]
        }
      }
    }
    foreach name [array names neighbours] {
      puts $output "neighbour\t[get_full_name $sram]\t$name\t$neighbours($name)"
    }
  }
  # The table appears only complete, so a session that stopped is seen.
  close $output
  file rename -force $table.part $table
  exit 0
}

# ============================================================================
# Both corners and the judgement
# ============================================================================

set report [open $check_dir/clock_skew.rpt w]

proc finish {passed message} {
  global report
  set line "[expr {$passed ? "PASS" : "FAIL"}] clock_skew: $message"
  puts $line
  puts $report $line
  close $report
  exit [expr {$passed ? 0 : 1}]
}

puts $report "clock_skew of $database"
if {![file readable $database]} {
  finish 0 "database $database is missing or unreadable"
}

set failures {}
set summary  {}
foreach corner $corners {
  set table $check_dir/clock_skew_$corner.tsv
  set log   $check_dir/clock_skew_$corner.log
  file delete $table
  set status [catch {
    exec env CLOCK_SKEW_CORNER=$corner CHECK_ODB=$database CHECK_DIR=$check_dir \
      openroad -exit -no_init -no_splash [info script] > $log 2>@1
  } message]
  if {$status || ![file exists $table]} {
    finish 0 "the $corner session failed, see $log"
  }

  # --------------------------------------------------------------------------
  # Sinks
  # --------------------------------------------------------------------------

  set registers {}
  set macros    {}
  set rising    {}
  set pad       ""
  set parasitics ""
  array unset around
  array unset sram_arrival
  set stream [open $table]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      parasitics {
        set parasitics [lindex $fields 1]
      }
      pad {
        set pad [lindex $fields 1]
      }
      sink {
        lassign $fields - kind name value edge
        if {$edge eq "rise"} {
          lappend rising $value
        }
        if {$kind eq "sram"} {
          lappend macros [list $value $name]
          set sram [file dirname $name]
          if {![info exists sram_arrival($sram)] || $value < $sram_arrival($sram)} {
            set sram_arrival($sram) $value
          }
        } else {
          lappend registers [list $value $name]
        }
      }
      neighbour {
        lassign $fields - sram name value
        lappend around($sram) $value
      }
    }
  }
  close $stream

  if {[llength $registers] == 0 || [llength $macros] == 0 || $pad eq ""} {
    finish 0 "$corner: no clk sinks found ([llength $registers] registers, [llength $macros] SRAM clock pins)"
  }

  set all_sinks [lsort -real -index 0 [concat $registers $macros]]
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $all_sinks 0]   earliest earliest_name
  lassign [lindex $all_sinks end] latest   latest_name
  set skew          [expr {$latest - $earliest}]
  set register_skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
  set rising_skew   [expr {[tcl::mathfunc::max {*}$rising] - [tcl::mathfunc::min {*}$rising]}]

  puts $report ""
  puts $report "corner $corner, parasitics $parasitics"
  puts $report [format "  %-34s %8d" "register clock pins" [llength $registers]]
  puts $report [format "  %-34s %8d" "SRAM clock pins" [llength $macros]]
  puts $report [format "  %-34s %8.3f ns" "clk pad to core" $pad]
  puts $report [format "  %-34s %8.3f ns  %s" "earliest sink" $earliest $earliest_name]
  puts $report [format "  %-34s %8.3f ns  %s" "latest sink (insertion)" $latest $latest_name]
  puts $report [format "  %-34s %8.3f ns" "skew, all sinks" $skew]
  puts $report [format "  %-34s %8.3f ns" "skew, registers only" $register_skew]
  puts $report [format "  %-34s %8.3f ns (%d falling-edge sinks left out)" "skew, rising-edge sinks" \
    $rising_skew [expr {[llength $all_sinks] - [llength $rising]}]]

  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion %.3f ns at %s over %.1f" $corner $latest $latest_name $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.1f" $corner $skew $skew_limit]
  }

  # --------------------------------------------------------------------------
  # SRAM clock advance
  # --------------------------------------------------------------------------

  # The advance is the mean arrival of the registers around an SRAM less the
  # arrival at its earliest clock pin.
  puts $report [format "  %-34s %8s %8s %8s %10s" "SRAM" "clock" "mean" "latest" "advance"]
  set worst_advance -1e9
  set worst_sram    ""
  foreach sram [lsort [array names sram_arrival]] {
    if {![info exists around($sram)]} {
      lappend failures "$corner $sram has no register around it on clk"
      continue
    }
    set values  $around($sram)
    set mean    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set last    [tcl::mathfunc::max {*}$values]
    set advance [expr {$mean - $sram_arrival($sram)}]
    puts $report [format "  %-34s %8.3f %8.3f %8.3f %10.3f" \
      [string map {u_core/ ""} $sram] $sram_arrival($sram) $mean $last $advance]
    if {$advance > $worst_advance} {
      set worst_advance $advance
      set worst_sram    $sram
    }
  }
  if {$worst_advance > $advance_limit} {
    lappend failures [format "%s SRAM advance %.3f ns at %s over %.1f" $corner $worst_advance $worst_sram $advance_limit]
  }
  lappend summary [format "%s insertion %.3f skew %.3f advance %.3f ns" \
    [lindex [split $corner _] 0] $latest $skew $worst_advance]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts $report ""
set limits [format "limits %.1f, %.1f and %.1f ns" $insertion_limit $skew_limit $advance_limit]
if {[llength $failures]} {
  finish 0 "[join $failures {; }]"
}
finish 1 "[join $summary {; }]; $limits"
