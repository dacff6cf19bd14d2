# partition crossings
# Each hop between the spine and a way, or between the two ways of a side,
# is the worst path through the way pins of that bus, on both sides of the
# die. The far way's round trip is the key forward from the inner way's key
# register to the outer one's, and the outer way's result into the inner
# way's pass register and from there to the spine.
set crossings {
  "key out"           {u_way1/near_key_* u_way2/near_key_*}
  "result back"       {u_way1/near_res_hit u_way1/near_res_err u_way1/near_res_data* u_way2/near_res_hit u_way2/near_res_err u_way2/near_res_data*}
  "far key forward"   {u_way0/near_key_* u_way3/near_key_*}
  "far result in"     {u_way0/near_res_hit u_way0/near_res_err u_way0/near_res_data* u_way3/near_res_hit u_way3/near_res_err u_way3/near_res_data*}
  "far result back"   {u_way1/near_res_pass_* u_way2/near_res_pass_*}
}

# {line slack} for the worst setup and hold path of each crossing, the slack
# in ns, or an empty slack where no constrained path crosses
proc crossing_slacks {mode corner} {
  global crossings
  set result {}
  foreach {label patterns} $crossings {
    set pins [get_pins $patterns]
    if {[llength $pins] == 0} {
      error "crossings: no pin matches $label"
    }
    foreach {check side} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
          set worst $path
        }
      }
      if {$worst eq "" || abs([$worst slack]) > 1e-6} {
        lappend result "$label $check $mode $corner, no constrained path" {}
        continue
      }
      set slack [expr {[$worst slack] * 1e9}]
      lappend result [format "%s %s %s %s %+.3f ns from %s to %s" $label $check $mode $corner $slack \
        [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]] $slack
    }
  }
  return $result
}
