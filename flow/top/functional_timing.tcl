# Functional timing for placement

# Hold both test controls at 0, as the functional mode does, while the
# cells are spread. Left free, they start paths that no mode times at
# speed (test_mode through the reset bypass to the lanes and to
# reference_ready, scan_en to every scan flop), which would take the
# placer's weight from the functional paths. Shift runs at 10 ns, and
# hold is repaired after the clock tree with the controls free again.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
