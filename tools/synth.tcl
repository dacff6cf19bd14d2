lassign $argv level output
set kit $::env(FLOW_HOME)/platforms/asap7

# cell libraries at the slow corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# memories and the sensor
if {$level eq "mfib_way"} {
  set macros {fakeram_256x128}
  set sensor {}
} else {
  set macros {fakeram_256x64 fakeram7_64x256}
  set sensor {views/tvsense}
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}
foreach view $sensor {
  read_liberty ${view}_ss.lib
}

# wires
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
foreach view $sensor {
  read_lef $view.lef
}
flow_source $kit/setRC.tcl

# cells
# the only flops are DFFHQNx1 and DFFLQNx1 of the LVT library, which scan
# insertion after the floorplan swaps for SDFHx1 and SDFLx1
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DHL* DLL* DFFASR* DFFHQx4* DFFLQx4*
  DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/mfib_pkg.sv]
if {$level eq "mfib"} {
  read_rtl -top mfib -blackbox mfib_way -ignore_assertions rtl/mfib_pkg.sv {*}$sources
} else {
  read_rtl -top $level -ignore_assertions rtl/mfib_pkg.sv {*}$sources
}

# the leakier SLVT twin of a cell is priced 30% larger, where the default is
# 4%, so that synthesis leaves the specification's 28% to repair in layout
set_layout_estimate -figures {leak_price 0.3}
set_thread_count 8

# the functional constraints source the port budget procedures of the sign-off
# command, which lie outside the folders that an SDC file may read
read_sdc constraints/${level}_io.sdc
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# port budgets count from the mean clock arrival at the registers, so no
# clock tree is charged to the ports
set_clock_latency 0 [all_clocks]

# The spine's trie levels run memory to adder to memory across the spine's
# north half, and the first placement lost 145 ps there to wires that the
# estimate leaves out. Its core clock is therefore built to a 120 ps tighter
# margin, which makes the adders wide where they are late.
if {$level eq "mfib"} {
  set_clock_uncertainty -setup 150 [get_clocks clk]
}

synthesize -stages $output/stages

# results
write_netlist $output/synth.v
write_reference $output/reference.v
write_register_record $output/registers.tsv
report_results > $output/results.txt
report_estimate > $output/estimate.txt
report_cell_usage > $output/cells.txt

# counts
set total 0
set flops 0
set buffers 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match *fakeram* $master] || $master eq "tvsense" || $master eq "mfib_way"} {
    continue
  }
  incr total
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match BUF* $master]} {
    incr buffers
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set counts [open $output/counts.txt w]
puts $counts "cells $total"
puts $counts "flops $flops"
puts $counts "buffers $buffers"
puts $counts [format "slvt %d %.1f%%" $slvt [expr {100.0 * $slvt / $total}]]
close $counts
