# ECO revision settings

# Repair aims, in percent of the limits for slew and load and in ps for
# slack, inside the share of cells that the revision may change
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 4
set eco_setup_margin 4
set eco_changed_limit 5.0
