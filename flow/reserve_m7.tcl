# Reserved M7 tracks
# Every third M7 track (x = 0.016 + 0.192 k) carries the DRAM read-data buses
# over the slice. The track pattern (make_tracks.tcl) leaves them out from the
# floorplan on, which gives the global router two thirds of M7. Right before
# detailed routing, a blockage of one track's width on each, over the whole
# die height, keeps the detailed router's jogs and patches off it and clear by
# the spacing rule. The blockages come no earlier because the global router
# would count each as a lost free track too, and pdngen would drop every via
# stack beside one.

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set first [expr {round(0.016 * $units)}]
set step [expr {round(0.192 * $units)}]
set half_width [expr {[$m7 getWidth] / 2}]

set reserved 0
for {set x [expr {[$die xMin] + $first}]} {$x <= [$die xMax]} {incr x $step} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "M7: $reserved reserved tracks blocked"
