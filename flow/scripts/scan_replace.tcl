# Scan flops and their enable

scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  incr scan_flops
}

# A flop that scan_replace could not swap would break every chain through it.
set plain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 940 "flops left without scan: [lrange $plain 0 9]"
}
puts "Scan flops: $scan_flops"
