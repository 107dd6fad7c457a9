# ECO revision settings

# Repair aims, in percent of the limits for slew and load and in ps for
# slack, inside the share of cells that the revision may change
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 4
# At 4 ps the slew buffers on the lane's port paths took setup from +42.7
# to +8.7 ps; 30 ps brought back +32.8 ps for two more resized cells.
set eco_setup_margin 30
set eco_changed_limit 5.0
