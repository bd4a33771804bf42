# Top level constraints of the hold and transition ECO

# The base constraints as they stand, then the production stepping's
# margins. The sign-off mode files set the periods before they source this
# file, and the ECO reads it with the test controls free.
source [file join [file dirname [info script]] top.sdc]

# Hold uncertainty for aging
set_clock_uncertainty -hold 10 [all_clocks]

# Data nets 120 ps, clock nets still 80 ps
set_max_transition 120 [current_design]
set_max_transition 80 -clock_path [all_clocks]
