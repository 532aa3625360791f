# Stop on an SDC name that matches nothing

# OpenSTA only warns when a port, pin, cell, net or clock query finds nothing,
# and the constraint is then silently dropped. Every stage that reads the SDC
# fails on it instead.
proc ::sta::sta_warn {id msg} {
  if {[string match "*not found*" $msg]} {
    utl::error STA $id "constraint matches nothing: $msg"
  }
  utl::warn STA $id $msg
}
