# Ezhou-LDPC layout constraints

# The flow copies this file away from its folder, so the functional mode is found by path
source $::env(EZHOU_FUNC_SDC)

# Release scan_en during layout so that hold is repaired on the shift paths, which
# the functional mode turns off. Sign-off still times each mode with its own value.
unset_case_analysis [get_ports scan_en]

# Time scan_en's own tree here as well. The test mode gives it 5 ns of a 10 ns test clock; the
# layout asks it to arrive within one core period of the mean clock arrival instead, which is
# stricter, so that the tree is built and repaired to the slew limits at the slow corner. The
# earliest arrival is the test mode's, so hold is repaired to what sign-off checks.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# Against the ring clock's 10 ns edges, the core clock's reference would fall at offsets that
# the test mode never has, since there both clocks are the same test clock. The ring domain's
# 231 flops and its clock gate are therefore left to the test mode's own timing in sign-off.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
