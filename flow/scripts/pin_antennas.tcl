# Antenna areas of a level's signal pins, added to its abstract

read_db $::env(ANTENNA_SOURCE)
set block [ord::get_db_block]

# gate and diffusion areas of every master pin
# The cell and SRAM LEFs of the kit, and the abstract of a placed sub-block,
# give one OXIDE1 entry per pin. Should a pin have entries on several layers,
# the largest is taken, as check_antennas does.
set areas [dict create]
foreach lef $::env(ANTENNA_LEFS) {
  set stream [open $lef]
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        dict set areas $macro {}
      }
      PIN {
        set pin [lindex $words 1]
      }
      END {
        if {[lindex $words 1] eq $pin} { set pin "" }
      }
      ANTENNAMODEL {
        if {[lindex $words 1] ne "OXIDE1"} {
          utl::error FLW 975 "$lef: $macro/$pin has antenna model [lindex $words 1], which is not handled"
        }
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        if {$pin eq ""} continue
        set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
        set value [lindex $words 1]
        if {[dict exists $areas $macro $pin $kind]} {
          set value [expr {max($value, [dict get $areas $macro $pin $kind])}]
        }
        dict set areas $macro $pin $kind $value
      }
    }
  }
  close $stream
}

# areas behind each pin of the level
# Every gate input and every diffusion on the pin's net inside the level is
# summed: drivers, antenna diodes, and the pins of a placed sub-block as its
# own abstract gives them. A sub-block pin without antenna areas stops the
# run, since its gates would be lost.
set pins [dict create]
set unknown {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set macro [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $areas $macro]} {
        lappend unknown "$macro (no LEF)"
        continue
      }
      if {[$master isBlock] && ![dict exists $areas $macro $pin gate]} {
        lappend unknown "$macro/$pin (no antenna areas)"
        continue
      }
      if {[dict exists $areas $macro $pin gate]} {
        set gate [expr {$gate + [dict get $areas $macro $pin gate]}]
      }
      if {[dict exists $areas $macro $pin diff]} {
        set diff [expr {$diff + [dict get $areas $macro $pin diff]}]
      }
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set direction [$bterm getIoType]
  if {$direction eq "OUTPUT" && $diff == 0} {
    lappend unknown "[$bterm getName] (output without a driver)"
  }
  dict set pins [$bterm getName] [list $gate $diff $layer $direction]
}
if {[llength $unknown]} {
  utl::error FLW 976 "no antenna areas for [llength [lsort -unique $unknown]] pins or masters,\
    such as [lrange [lsort -unique $unknown] 0 3]"
}

# abstract with the areas after each pin's USE line, in the kit's order
set stream [open $::env(ANTENNA_LEF)]
set lines [split [read -nonewline $stream] \n]
close $stream
set output [open $::env(ANTENNA_OUTPUT) w]
set pin ""
set written [dict create]
foreach line $lines {
  if {[string match *ANTENNA* $line]} {
    utl::error FLW 977 "$::env(ANTENNA_LEF) already has antenna areas: $line"
  }
  puts $output $line
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(SIGNAL|CLOCK)\s*;} $line]} {
    if {![dict exists $pins $pin]} {
      utl::error FLW 978 "the abstract's pin $pin is not a signal pin of the database"
    }
    lassign [dict get $pins $pin] gate diff layer direction
    if {$diff > 0} {
      puts $output [format "    ANTENNADIFFAREA %.5f LAYER %s ;" $diff $layer]
    }
    puts $output "    ANTENNAMODEL OXIDE1 ;"
    puts $output [format "      ANTENNAGATEAREA %.5f LAYER %s ;" $gate $layer]
    dict set written $pin [list $gate $diff $direction]
    set pin ""
  }
}
close $output
set skipped [lmap name [dict keys $pins] { expr {[dict exists $written $name] ? [continue] : $name} }]
if {[llength $skipped]} {
  utl::error FLW 979 "[llength $skipped] signal pins are not in the abstract, such as [lrange $skipped 0 3]"
}

# summary for the log
proc area_range {values} {
  if {![llength $values]} { return "none" }
  set sorted [lsort -real $values]
  return [format "%d pins, %.4f to %.4f um2" [llength $values] [lindex $sorted 0] [lindex $sorted end]]
}
set gates {}
set outputs {}
set diodes {}
dict for {name entry} $written {
  lassign $entry gate diff direction
  if {$gate > 0} { lappend gates $gate }
  if {$direction eq "OUTPUT"} {
    lappend outputs $diff
  } elseif {$diff > 0} {
    lappend diodes $diff
  }
}
puts "Antenna areas on [dict size $written] signal pins of [$block getName]"
puts "  gate area above zero: [area_range $gates]"
puts "  diffusion of outputs: [area_range $outputs]"
puts "  diffusion of inputs (diodes): [area_range $diodes]"
