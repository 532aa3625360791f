# Wire and via parasitics for estimates
# Each corner gets the platform's wire values at sign-off's capacitance scale
# for it, and the technology LEF's via resistances.
source $::env(FLOW_SCRIPTS)/parasitics.tcl

# platform values, then each corner at its scale
source $::env(PLATFORM_DIR)/setRC.tcl
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [split [read $handle] \n]
close $handle
foreach corner $::env(CORNERS) {
  set scale [dict get $::corner_cap_scale $corner]
  foreach line $platform_rc {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
    if {[string match *-via* $line]} continue
    set words [split [regsub -all {\s+} [string trim $line] " "] " "]
    set index [lsearch $words -capacitance]
    if {$index >= 0} {
      lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
    }
    {*}$words -corner $corner
  }
  dict for {layer ohms} [lef_cut_resistances] {
    if {$layer eq "Cont"} continue
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
  }
}
