# SRAM placement: two along the north edge, one at the south-east corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site 0.48

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 3} {
  utl::error FLW 910 "expected three SRAMs, found [llength $srams]"
}

set master [[lindex $srams 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Both north SRAMs and the gap between them are centred on the core.
set gap 30.0
set margin [expr {($core_x1 - $core_x0 - 2 * $width - $gap) / 2}]
set west_x [expr {$core_x0 + ceil($margin / $site) * $site}]
set east_x [expr {$west_x + ceil(($width + $gap) / $site) * $site}]
set north_y [expr {floor(($core_y1 - $height) * 200) / 200}]
set south_y $core_y0

# Signal pins sit on the SRAM's south edge, so R0 faces them down into the
# logic band and MX faces the south SRAM's pins up into it. The halo is 10 um
# at the sides and 25 um above and below; odb keeps a halo as a normalized
# box, and the side away from the pins lies outside the core anyway.
set places [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y R0] \
  [list $east_x $south_y MX]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

foreach inst $srams place $places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  puts [format "SRAM %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

# Gap between the north SRAMs
# Logic in this 10 um slot would sit at the end of a 119 um dead end, so the
# whole gap is kept free of cells.
set gap_x0 [expr {$west_x + $width}]
set gap_y0 [expr {$north_y - $halo_y}]
odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] [expr {round($gap_y0 * $dbu)}] \
  [expr {round($east_x * $dbu)}] [expr {round($core_y1 * $dbu)}]
