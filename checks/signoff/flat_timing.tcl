# WORST AND TOTAL SLACK
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  puts [format "SLACK %s %.2f %.2f" $check $worst $total]
  set violators [find_timing_paths -path_delay $side -slack_max -0.001 -group_path_count $violation_cap \
    -endpoint_path_count 1]
  puts "VIOLATIONS $check [llength $violators]"
}

# WORST PATHS
proc path_line {tag check path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%s %s %.2f %s %s" $tag $check [get_property $path slack] $start $end]
}

foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack] {
    path_line PATH $check $path
  }
}

# PARTITION CROSSINGS
# Paths into and out of each copy, from the spine, a port or another copy
foreach instance $way_instances {
  foreach direction {input output} {
    set pins [get_pins $instance/* -filter "direction == $direction"]
    foreach {check side} {setup max hold min} {
      foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack] {
        path_line "CROSSING $instance" $check $path
      }
    }
  }
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_prefix.hold.rpt
foreach instance $way_instances {
  report_checks -through [get_pins $instance/*] -path_delay max -fields {slew cap} -digits 1 \
    > $report_prefix.$instance.setup.rpt
  report_checks -through [get_pins $instance/*] -path_delay min -fields {slew cap} -digits 1 \
    > $report_prefix.$instance.hold.rpt
}
