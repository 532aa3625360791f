# deliberate test bug: a copy of the placed partition with three planted faults
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
# south SRAM turned to R0, so its pins face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
# clk_fast moved to the west edge
set bpin [lindex [[$block findBTerm clk_fast] getBPins] 0]
set box [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm clk_fast]]
odb::dbBox_create $bpin $layer 0 365000 [expr {[$box dx]}] [expr {365000 + [$box dy]}]
$bpin setPlacementStatus FIRM
# one link of a chain cut
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL"} { $scd disconnect; break }
}
write_db $::env(BROKEN_ODB)
