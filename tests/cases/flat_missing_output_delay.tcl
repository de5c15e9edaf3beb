# kind: sdc
# sdc: tests/cases/flat_missing_output_delay.sdc
# expect: missing set_output_delay
# every port constrained except one output
