# Constraint completeness

# Fails on an unconstrained endpoint, a register without a clock, an input or
# output without a delay, a combinational loop or an unreachable generated clock.
if {![check_setup -verbose]} {
  utl::error FLW 930 "check_setup is not clean"
}
puts "Constraints complete"
