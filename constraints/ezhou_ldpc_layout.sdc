# Ezhou-LDPC layout constraints

# The flow copies this file away from its folder, so the functional mode is found by path
source $::env(EZHOU_FUNC_SDC)

# Release scan_en during layout so that hold is repaired on the shift paths, which
# the functional mode turns off. Sign-off still times each mode with its own value.
unset_case_analysis [get_ports scan_en]

# scan_en is a constant in both signed-off modes, so its own paths are not timed here.
set_false_path -from [get_ports scan_en]
