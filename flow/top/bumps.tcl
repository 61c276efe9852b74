read_db build/tcm_top/2_2_pdn.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# BUMP ARRAY
# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating in both
# directions, each with a pad of 16 um. Every bump whose pad lies on the die counts.
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set width [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]

# M9 STRAPS
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [expr {[$wire xMin] / $micron}] [expr {[$wire yMin] / $micron}] \
        [expr {[$wire xMax] / $micron}] [expr {[$wire yMax] / $micron}]]
    }
  }
  if {[llength [dict get $straps $name]] == 0} { error "bumps: no M9 strap on $name" }
}

# FEED POINTS
# Each bump feeds every M9 strap of its net under its pad, at five points along the
# strap within the pad.
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set half [expr {$pad / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set fed 0
    foreach box [dict get $straps $net] {
      lassign $box left bottom right top
      if {$right < $x - $half || $left > $x + $half || $top < $y - $half || $bottom > $y + $half} continue
      set vertical [expr {$top - $bottom > $right - $left}]
      foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
        if {$vertical} {
          set point_x [expr {($left + $right) / 2}]
          set point_y [expr {min(max($y + $offset, $bottom), $top)}]
        } else {
          set point_x [expr {min(max($x + $offset, $left), $right)}]
          set point_y [expr {($bottom + $top) / 2}]
        }
        dict lappend points $net [format {["M9", %.3f, %.3f]} $point_x $point_y]
      }
      incr fed
    }
    if {$fed == 0} { error [format "bumps: no %s strap under the bump at %.1f %.1f um" $net $x $y] }
    dict incr bumps $net
  }
}

file mkdir build/tcm_top
set table [open build/tcm_top/power_sources.toml w]
puts $table "\[power\]"
foreach net {VDD VSS} {
  puts $table "sources.$net = \["
  puts $table "  [join [dict get $points $net] ",\n  "],"
  puts $table "\]"
}
close $table
puts [format "bumps: %d by %d at %.1f um from %.3f %.3f um, %d VDD and %d VSS bumps, %d and %d feed points" \
  $columns $rows $pitch $first_x $first_y [dict get $bumps VDD] [dict get $bumps VSS] \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
