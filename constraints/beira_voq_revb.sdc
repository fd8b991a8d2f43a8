# Revision B keeps every clock, mode, driver, load, derate and exception of
# revision A, and moves only the ingress and request/grant budgets.
source [file join [file dirname [info script]] beira_voq.sdc]

# PORT BUDGETS
# A set_input_delay or set_output_delay without -add_delay replaces the earlier value
# for the same clock and edge, so each port keeps one budget. The -min values and the
# shift mode stay as revision A sets them.
if {$mode eq "func"} {
  set ingress_in 445
  set credit_in 445
  set credit_out 445

  # INGRESS
  set_input_delay {*}$core -max $ingress_in $ingress_inputs

  # REQUEST AND GRANT
  set_input_delay {*}$core -max $credit_in $credit_inputs
  set_output_delay {*}$core -max $credit_out $credit_outputs
}
