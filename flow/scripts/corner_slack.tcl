# Worst setup and hold slack at each corner
proc ::corner_slack {} {
  foreach name $::env(CORNERS) {
    set scene [sta::find_scene $name]
    puts [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
