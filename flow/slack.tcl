# Worst and total slack of each scene and delay, written to a report and shown in the log.
proc write_slack_report {file} {
  set report [open $file w]
  foreach scene {slow fast} {
    foreach delay {max min} {
      set worst [sta::worst_slack_scene [sta::find_scene $scene] $delay]
      set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]
      puts $report [format "%s %s worst %.1f ps total %.1f ps" $scene $delay [expr {$worst * 1e12}] [expr {$total * 1e12}]]
    }
  }
  close $report
  puts [exec cat $file]
}
