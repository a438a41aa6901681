# TRANSITION AND FANOUT
set_max_transition 0.8 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]
set_max_fanout 8 [current_design]
