# One hold-fix chain loses its load, so no timing path runs through it.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} continue
  $output disconnect
  puts "bad case: [$inst getName] output opened"
  break
}
