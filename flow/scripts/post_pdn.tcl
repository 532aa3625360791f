# Supply pins on one layer, then the supply check

# pdngen also makes pins of the rails, and of a partition's Metal5 straps,
# where they meet the die edge. A partition is joined from TopMetal2 to its
# TopMetal1 and the top from above its TopMetal2, so only the shapes on
# SUPPLY_PIN_LAYER stay pins.
set pin_layer $::env(SUPPLY_PIN_LAYER)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $pin_layer} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $kept]} {
    utl::error FLW 922 "$name has no pin on $pin_layer"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
  $bpin setPlacementStatus FIRM
}

source $::env(FLOW_SCRIPTS)/check_supplies.tcl
