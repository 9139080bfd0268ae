# Routing tracks
# The kit's pitches and offsets, except on M7, where every third vertical
# track (x = 0.016 + 0.192 k from the die's corner) belongs to the DRAM
# read-data buses that cross the slice. Only the other two tracks of each
# 0.192 um step are made, so neither router can use the reserved ones.

make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach row_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $row_offset -y_pitch 0.270
}
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

# M7: two vertical patterns of the free tracks, one horizontal pattern
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set step [expr {round(0.192 * $units)}]
set grid [odb::dbTrackGrid_create $block $m7]
foreach free_offset {0.080 0.144} {
  set origin [expr {[$die xMin] + round($free_offset * $units)}]
  set count [expr {($die_width - round($free_offset * $units)) / $step + 1}]
  $grid addGridPatternX $origin $count $step
}
set y_step [expr {round(0.064 * $units)}]
set y_origin [expr {[$die yMin] + round(0.016 * $units)}]
$grid addGridPatternY $y_origin [expr {($die_height - round(0.016 * $units)) / $y_step + 1}] $y_step
