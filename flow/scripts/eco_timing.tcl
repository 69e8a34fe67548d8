# Worst setup and hold at each corner on the parasitics that the session has read
proc eco_timing {label} {
  foreach corner {slow fast} {
    set setup [lmap path [find_timing_paths -corner $corner -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      get_property $path slack
    }]
    set hold [lmap path [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      get_property $path slack
    }]
    puts [format "%s: %s setup %.3f ns, hold %.3f ns" $label $corner \
      [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
}
