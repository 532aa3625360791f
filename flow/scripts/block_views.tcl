# Abstract of a level: LEF, and Liberty for one corner
#
# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set stdcell [dict create \
  slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
read_liberty [dict get $stdcell $corner]
if {$level eq "tof_partition"} {
  read_liberty build/flow/sram/${sram}_[dict get $sram_corner $corner].lib
} else {
  read_liberty build/flow/tof_partition/views/tof_partition_$corner.lib
}
read_db $::env(VIEW_SOURCE)

# Clocks and derates only: a driving cell on the clock ports would be counted
# into every arc. The test controls stay free, apart from test_mode, which
# selects the clocks and resets: 0 for the functional model, 1 for the scan
# model (VIEW_MODE shift), whose arcs flow/scripts/mode_views.py makes
# conditional on test_mode.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "ERROR VIEW_MODE is '$mode', not func or shift"
  exit 1
}
source constraints/$level/clocks.sdc
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

# write_timing_model makes arcs only to clocks on ports. The top's divided
# clocks stand on the test muxes' outputs, so they are left to clk_fast,
# which reaches their registers through the dividers' clock gates: each arc
# of a clk_half or clk_bx port then counts from the clk_fast edge on which
# that clock rises.
if {$level eq "crowberry_tof"} {
  delete_generated_clock [get_clocks {clk_half clk_bx}]
}

# In shift the host mux passes the clk_fast port to the hclk registers and
# hclk carries no clock. clocks.sdc cuts that mux input for func, so it is
# opened again here, or the AHB and scan ports would have no arcs in shift.
# The hclk input is cut instead: the case analysis on the select leaves its
# arc in place, and the data slew on hclk would reach the clock-to-output
# arcs of the AHB outputs.
if {$level eq "crowberry_tof" && $mode eq "shift"} {
  delete_clock [get_clocks hclk]
  set host_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *host_mux*]
  unset_disable_timing -from A1 -to X $host_mux
  set_disable_timing -from A0 -to X $host_mux
}

# The model's setup and hold values would lose the clock uncertainty, which
# the level above applies again on its own clocks.
set_clock_uncertainty 0 [all_clocks]

# characterization point of a view grid: one input slew at the data inputs
# and one at the clock ports
set clock_ports [lmap port [all_inputs] {
  expr {$port in [all_inputs -no_clocks] ? [continue] : $port}
}]
if {[info exists ::env(VIEW_DATA_SLEW)]} {
  set_input_transition $::env(VIEW_DATA_SLEW) [all_inputs -no_clocks]
}
if {[info exists ::env(VIEW_CLOCK_SLEW)]} {
  set_input_transition $::env(VIEW_CLOCK_SLEW) $clock_ports
}
source $platform/setRC.tcl
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_buf_*" *clkbuf*]]} {
  set_propagated_clock [all_clocks]
}

# A routed source has its extracted parasitics beside it, read at the
# corner's capacitance scale as sign-off reads them.
set spef [file rootname $::env(VIEW_SOURCE)].spef
if {[file exists $spef]} {
  source flow/scripts/parasitics.tcl
  if {[info exists ::env(VIEW_NAME)]} {
    set scaled [corner_spef $spef $corner $::env(VIEW_DIR)/$::env(VIEW_NAME).spef]
    read_spef $scaled
    file delete $scaled
  } else {
    read_spef [corner_spef $spef $corner]
  }
} else {
  estimate_parasitics -placement
}

if {[info exists ::env(VIEW_LEF_ONLY)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
  exit
}

set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "${level}_$corner"}]
write_timing_model -library_name ${level}_$corner $::env(VIEW_DIR)/$name.lib
# write_timing_model takes its setup and hold values from underated delays,
# so the derates inside the level would be lost at the level above (0.17 ns
# at the partition's inputs, slow corner). Each input's values are timed
# here with the derates, against the clock that captures them, for the
# merge of the grid to put in.
if {[info exists ::env(VIEW_CONSTRAINTS)]} {
  set table [open $::env(VIEW_CONSTRAINTS) w]
  puts $table "pin,clock,check,transition,value_ns"
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    foreach port [all_inputs -no_clocks] {
      if {[get_name $port] eq "test_mode"} continue
      set_input_delay 0 -clock $clock $port
      foreach transition {rise fall} {
        foreach {check side} {setup max hold min} {
          set worst ""
          foreach path [find_timing_paths -${transition}_from $port -path_delay $side \
                          -group_path_count 100 -endpoint_path_count 1] {
            if {[get_name [get_property $path endpoint_clock]] ne $clock_name} continue
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
          }
          if {$worst eq ""} continue
          set value [expr {$check eq "setup" ? $period - $worst : -$worst}]
          puts $table [format "%s,%s,%s,%s,%.5f" [get_name $port] $clock_name $check $transition $value]
        }
      }
      unset_input_delay -clock $clock $port
    }
  }
  close $table
}


# write_timing_model's clock-tree arcs take the latency to the latest
# register clock pin, but where that pin is a hardened block's clock pin they
# leave out the block's own clock-tree arc: the top's shift model read
# 1.445 ns at the slow corner, the network latency to a partition's clock pin,
# where that partition's registers see 3.18 ns. The latencies are timed here
# with the internal latency included and without the derates, as the model's
# other arcs are, for the merge of the grid to put in.
if {[info exists ::env(VIEW_LATENCIES)]} {
  source flow/scripts/clock_latency.tcl
  unset_timing_derate
  set table [open $::env(VIEW_LATENCIES) w]
  puts $table "pin,transition,min_ns,max_ns"
  foreach clock [all_clocks] {
    set port ""
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} { set port [get_full_name $source] }
    }
    if {$port eq ""} continue
    dict for {edge values} [clock_latencies $clock] {
      puts $table [format "%s,%s,%.5f,%.5f" $port $edge {*}$values]
    }
  }
  close $table
}
