# Flat SDC of a level in one mode

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set view_dir $::env(SDC_DIR)
source scripts/handoff/libraries.tcl

# All three corners in one session, so that each port budget's reference
# register is the one nearest the mean clock arrival at every corner.
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library [level_libraries $level $corner $::env(SDC_PARTITION_DIR)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SDC_SOURCE)

# The flow's database escapes the "/" in flat names made under a kept module.
# The sign-off command's export unescapes them when the database mixes both
# forms, and extracts from that, so the same is done here before the SPEF is
# read. The written SDC gives either form as the same text.
set block [ord::get_db_block]
set named [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap object $named { $object getName }] {[^\\]/}] >= 0} {
  foreach object $named {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
  }
}

# The SPEF's divider is "|" because the database's flat net names hold "/".
# The network takes the file's divider while it reads, as sign-off does, so
# that such a name is not split into a hierarchical path.
foreach corner {slow typ fast} {
  set spef $view_dir/${level}_$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

set ::clock_tree_built 1
source constraints/$level/$mode.sdc
set written $::env(SDC_WORK)/${level}_$mode.sdc
file mkdir $::env(SDC_WORK)
write_sdc -no_timestamp $written

# header naming the source
set input [open $written]
set body [read $input]
close $input
set output [open $view_dir/${level}_$mode.sdc w]
puts $output "# $level, $mode mode, written flat from constraints/$level/$mode.sdc"
puts $output "# on the final database with its clock tree and extracted parasitics"
puts -nonewline $output $body
close $output
foreach clock [all_clocks] {
  puts "clock [get_name $clock]"
}
