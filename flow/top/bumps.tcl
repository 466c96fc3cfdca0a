# BUMP ARRAY
# Flip-chip bumps of 16 um in columns 25 um apart, alternately VSS and VDD from the west, 50 um apart along
# each column, centred on the die. Each column sits on an M9 strap of its rail: the grid generator lays the
# M9 straps VSS first, and with the bumps VDD first every feed point of run N lay on the other rail's strap.
set bump_size 16.0
set bump_column_pitch 25.0
set bump_row_pitch 50.0

proc bump_array {die_width die_height} {
  set columns [expr {int(floor(($die_width - $::bump_size) / $::bump_column_pitch)) + 1}]
  set rows [expr {int(floor(($die_height - $::bump_size) / $::bump_row_pitch)) + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $::bump_column_pitch) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $::bump_row_pitch) / 2}]
  set bumps {}
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 ? "VDD" : "VSS"}]
    for {set row 0} {$row < $rows} {incr row} {
      lappend bumps [list $net [expr {$x0 + $column * $::bump_column_pitch}] [expr {$y0 + $row * $::bump_row_pitch}]]
    }
  }
  return $bumps
}
