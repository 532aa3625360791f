# clock_latencies CLOCK: the clock's latency to its earliest and latest
# register, with the internal latency of hardened blocks, as a dict of edge
# (rise, fall) to {min max}, parsed from report_clock_latency. Used by the
# characterization (flow/scripts/block_views.tcl) and by the comparison of
# the top's models with flat timing (scripts/flat/top_models.tcl); an
# unparsed report stops the session.
proc clock_latencies {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set latencies {}
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> min max]} {
      dict set latencies $edge [list $min $max]
      set edge ""
    }
  }
  if {[dict size $latencies] != 2} {
    puts "ERROR clock [get_name $clock]: [dict size $latencies] of 2 edges' latencies parsed from report_clock_latency"
    exit 2
  }
  return $latencies
}
