# Supply connectivity after the grid

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} {
  utl::error FLW 920 "$open_pins supply pins on no net"
}

# Before placement only the macros are held to the grid.
set grid_args {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set grid_args -floorplanning
    break
  }
}

# check_power_grid only warns about unconnected shapes and instances.
foreach net {VDD VSS} {
  set log [file join $::env(REPORTS_DIR) "grid_$net.rpt"]
  file delete $log
  check_power_grid -net $net -error_file $log {*}$grid_args
  if {[file exists $log] && [file size $log] > 0} {
    utl::error FLW 921 "$net grid has unconnected shapes or instances, see $log"
  }
}
puts "Supplies connected"
