# ============================================================================
# eco_clock_fanout.tcl : clock net one load over the fanout limit
# ============================================================================

# Bad input of the ECO's closing electrical check: on a copy of the routed
# database, register clock pins are moved from a leaf net onto the net of
# its buffer's input until that net has nine loads, one over Liberty's
# limit, as the late-sink step did on another machine.

read_db $::env(CASE_ODB_IN)
set block [ord::get_db_block]

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set done 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  set needed [expr {9 - [load_count $parent]}]
  if {$needed < 1 || [llength $sinks] < $needed} {
    continue
  }
  foreach iterm [lrange $sinks 0 [expr {$needed - 1}]] {
    $iterm disconnect
    $iterm connect $parent
  }
  puts "CASE moved $needed clock pins from [$net getName] onto [$parent getName], now [load_count $parent] loads"
  set done 1
  break
}

if {!$done} {
  error "no clock net found to load over its limit"
}
write_db $::env(CASE_ODB_OUT)
