# Every endpoint must be constrained, and every register clocked, or the flow stops here.
# The asynchronous resets have a maximum delay instead of an input delay, so that check is left out.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_output_delay -loops -generated_clocks]} {
  error "timing: the constraints leave paths unchecked"
}
