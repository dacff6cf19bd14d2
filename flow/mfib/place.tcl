set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/mfib/setup.tcl

open_stage 2_pdn

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# spine chains
# The ways' chains pass through the macros' scan pins as the RTL connects
# them, so only bits 20 to 27 are stitched here.
set scan_chains {clk {20 21 22 23 24 25} pclk 26 sens_clk 27}
source $flow_dir/scan_stitch.tcl

# spare cells
# Groups go where the registers stand after global placement: first near
# the result and reverse-path unit and the check stages, then wherever a
# spine register is still out of reach. Fixed before detailed placement,
# they push placed cells aside there.
if {$top_spares} {
  source $flow_dir/spares.tcl
  set registers [spare_registers]
  set near [lmap r $registers {
    set name [lindex $r 0]
    expr {[llength [lmap p $spare_near_registers {expr {[string match $p $name] ? 1 : [continue]}}]] ? [lrange $r 1 2] : [continue]}
  }]
  if {[llength $near] == 0} {
    error "spares: no register matches $spare_near_registers"
  }
  set all [lmap r $registers {lrange $r 1 2}]
  set xs [lmap p $near {lindex $p 0}]
  set ys [lmap p $near {lindex $p 1}]
  set grid {}
  for {set x [expr {floor([tcl::mathfunc::min {*}$xs])}]} {$x <= [tcl::mathfunc::max {*}$xs]} {set x [expr {$x + 1.0}]} {
    for {set y [expr {floor([tcl::mathfunc::min {*}$ys])}]} {$y <= [tcl::mathfunc::max {*}$ys]} {set y [expr {$y + 1.0}]} {
      lappend grid [list $x $y]
    }
  }
  set centres [spare_cover $near $grid [expr {$spare_near_reach - $spare_aim_margin}] {} 1]
  set candidates [lmap p $all {expr {[incr k] % 3 ? [continue] : $p}}]
  set centres [spare_cover $all $candidates [expr {$spare_reach - $spare_aim_margin}] $centres [expr {[llength $centres] + 1}]]
  global_connect
  puts [format "spares: %d groups for %d registers, %d of them near" [llength $centres] [llength $all] [llength $near]]
}

detailed_placement
check_placement

check_endpoints
check_macros
check_supplies

save_stage 3_place

source $flow_dir/place_report.tcl
