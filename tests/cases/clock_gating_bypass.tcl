foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  # The tree builder copies gates beside their loads as clone_N_<name>.
  if {![regexp {^(clone_[0-9]+_)?u_(sad|dist)\.} [$gate getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set clock_net [[$gate findITerm CLK] getNet]
  # The top's flow holds the nets of its balance delay.
  $clock_net setDoNotTouch 0
  foreach load [$gated_net getITerms] {
    if {[$load getInst] eq $gate} continue
    $load disconnect
    $load connect $clock_net
  }
}
