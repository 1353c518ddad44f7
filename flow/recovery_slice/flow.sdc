# The flow's constraints: the functional mode with scan_en left free, so that
# repair also sees the shift paths (hold on every scan input), as the top's
# flow does. The sign-off modes hold it by case analysis. test_mode stays low:
# in test mode rst reaches every synchronous reset straight from the pin, and
# at the 700 ps input budget that path fails by 90 ps at 1 GHz, where only the
# shift mode's 10 ns period applies. The partition's timing views free scan_en
# on their own and keep test_mode low too (partition_views.tcl). The make flow
# passes the path of the functional file in SLICE_FUNC_SDC.
source $::env(SLICE_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# Setup from scan_en is judged by the shift mode at sign-off, at its 10 ns
# period. At 1 GHz and the 700 ps input budget, its fanout to every scan enable
# fails by up to 85 ps and takes repair from the functional paths.
set_false_path -setup -from [get_ports scan_en]
