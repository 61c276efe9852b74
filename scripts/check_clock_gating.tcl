proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

# DATABASE
if {![info exists ::env(GATING_DB)] || $::env(GATING_DB) eq ""} { fail "GATING_DB names no database" }
set database $::env(GATING_DB)
if {![file exists $database]} { fail "missing $database" }
if {[catch {read_db $database} error]} { fail "cannot read $database: $error" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }

# The bad cases edit the netlist in memory before the count.
if {[info exists ::env(GATING_PATCH)] && $::env(GATING_PATCH) ne ""} {
  if {[catch {source $::env(GATING_PATCH)} error]} { fail "patch $::env(GATING_PATCH) did not apply: $error" }
}

# CELL KINDS
proc pins {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend found $mterm }
  }
  return $found
}

proc kind {master} {
  global kinds
  set name [$master getName]
  if {[info exists kinds($name)]} { return $kinds($name) }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    set kind flop
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    set kind latch
  } elseif {[llength [pins $master INPUT]] == 1 && [llength [pins $master OUTPUT]] == 1 && [llength [pins $master INOUT]] == 0} {
    set kind buffer
  } else {
    set kind other
  }
  set kinds($name) $kind
  return $kind
}

# CLOCK TRACE
# Walk up from a clock pin through buffers and inverters until a gate's output,
# a port or any other driver is met. Each net is resolved once.
proc source_of {net} {
  global sources
  if {$net eq "NULL"} { return {ungated "unconnected clock pin"} }
  set name [$net getName]
  if {[info exists sources($name)]} { return $sources($name) }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; break }
  }
  if {$driver eq ""} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set result [list ungated "port [expr {$ports eq "" ? "none ($name undriven)" : [join $ports ,]}]"]
  } else {
    set instance [$driver getInst]
    set master [$instance getMaster]
    switch [kind $master] {
      gate {
        set result [list gated [$instance getName]]
      }
      buffer {
        set input [$instance findITerm [[lindex [pins $master INPUT] 0] getName]]
        set result [source_of [$input getNet]]
      }
      default {
        set result [list ungated "[$instance getName] ([$master getName])"]
      }
    }
  }
  set sources($name) $result
  return $result
}

# COUNT
set flops 0
set gated 0
set latches 0
set macros 0
array set ungated_group {}
array set ungated_root {}
array set gate_load {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  switch [kind $master] {
    macro { incr macros; continue }
    latch { incr latches; continue }
    flop {}
    default { continue }
  }
  incr flops
  set clocks {}
  foreach mterm [pins $master INPUT] {
    if {[$mterm getSigType] eq "CLOCK"} { lappend clocks $mterm }
  }
  if {[llength $clocks] != 1} { fail "[$master getName] has [llength $clocks] clock pins, expected 1" }
  set iterm [$instance findITerm [[lindex $clocks 0] getName]]
  lassign [source_of [$iterm getNet]] state root
  if {$state eq "gated"} {
    incr gated
    incr gate_load($root)
    continue
  }
  regexp {^((?:[^.\\]|\\.)*)} [$instance getName] -> group
  regsub -all {\\} $group {} group
  if {$group eq [string map {\\ {}} [$instance getName]]} {
    regsub {(\[\d+\])*(\$.*)?$} $group {} group
    set group [expr {[regexp {^_\d+_$} $group] ? "(unnamed)" : "(top) $group"}]
  }
  incr ungated_group($group)
  incr ungated_root($root)
}

# REPORT
puts "database $database"
puts "design [$block getName]"
puts "macros $macros (not counted)"
if {$latches > 0} { puts "latches $latches (not counted)" }
puts "clock gates [array size gate_load] in use"
puts "flops $flops"
puts "gated $gated"
if {$flops == 0} { fail "no flip-flops in $database" }
set limit 80.0
set share [expr {100.0 * $gated / $flops}]
puts [format "gated share %.2f %% (at least %.0f %%)" $share $limit]

if {[array size ungated_group] > 0} {
  puts "ungated flops by group"
  foreach group [lsort -dictionary [array names ungated_group]] {
    puts [format "  %-32s %6d" $group $ungated_group($group)]
  }
  puts "ungated flops by clock source"
  foreach root [lsort -dictionary [array names ungated_root]] {
    puts [format "  %-48s %6d" $root $ungated_root($root)]
  }
}

if {$share < $limit} {
  fail [format "%s: %.2f %% of %d flops are behind a clock gate, below %.0f %%" [$block getName] $share $flops $limit]
}
puts [format "PASS: %s: %.2f %% of %d flops are behind a clock gate" [$block getName] $share $flops]
