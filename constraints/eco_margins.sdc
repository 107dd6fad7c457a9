# Margins of the ECO revision (times in ps), read after a level's own
# constraints in every mode

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
