set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

open_stage 3_place

# Before routing M3 carries nothing yet, so the abstract would leave it
# open. Every layer up to the way's top routing layer is blocked over the
# die, in this session only, so that the top cannot route through the way.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

file mkdir $results_dir/views
write_abstract_lef -bloat_occupied_layers $results_dir/views/$DESIGN_NAME.lef
