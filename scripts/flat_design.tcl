set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl

set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
set top_dir $::env(TOP_RESULTS)
set way_dir $::env(WAY_RESULTS)
set way_instances {u_way0 u_way1 u_way2 u_way3}

set inputs [list $top_dir/final.v $top_dir/final.spef $way_dir/final.v $way_dir/final.spef \
  $root/constraints/mfib_io.sdc $root/constraints/mfib_$mode.sdc]
foreach file $inputs {
  if {![file exists $file]} {
    error "flat: missing $file"
  }
}

# kit and macro views
# The way is linked from its own netlist, so its timing view is not read.
proc block_lefs {} {
  global root
  set lefs [lindex [sram_views {fakeram_256x128 fakeram_256x64 fakeram7_64x256}] 0]
  return [concat $lefs [list $root/views/tvsense.lef]]
}

proc block_libraries {corner} {
  global root
  set libs [lindex [sram_views {fakeram_256x128 fakeram_256x64 fakeram7_64x256}] 1]
  return [concat $libs [list $root/views/tvsense_[string tolower $corner].lib]]
}

read_physical
read_libraries $corner

# netlists
# The hierarchy is kept, because read_spef -path needs the ways' ports. The
# link gives each way a module of its own (mfib_way_u_way1 and so on).
read_verilog $way_dir/final.v
read_verilog $top_dir/final.v
if {[catch {link_design -hier mfib} message]} {
  error "flat: the top does not link with the way's netlist: $message"
}
foreach name $way_instances {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || ![string match mfib_way* [get_property $cell ref_name]] || ![get_property $cell is_hierarchical]} {
    error "flat: $name is not linked to the netlist of mfib_way"
  }
}

# parasitics
read_spef $top_dir/final.spef
foreach name $way_instances {
  read_spef -path $name $way_dir/final.spef
}

# constraints
# Port budgets are placed at the mean register arrival, which is measured
# once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $root/constraints/mfib_io.sdc
read_sdc $root/constraints/mfib_$mode.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}

# A driver left without parasitics is allowed only where its net has no load,
# as on the unused carry outputs of adders.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    error "flat: unparsed line in the annotation report: $line"
  }
  set driver [get_full_name [$pin instance]]
  set loads [lmap load [get_fanout -from $pin -flat -pin_levels 1] {
    expr {[get_full_name [$load instance]] eq $driver ? [continue] : $load}
  }]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  error "flat: [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

set scene [lindex [sta::scenes] 0]
puts "flat: mfib with [llength $way_instances] ways, $mode at $corner, parasitics on every loaded net"
