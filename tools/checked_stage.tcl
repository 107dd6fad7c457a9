# A layout stage that laypnr's run record ends on these checks
# Run under --no-guess, which also stops the stage at a constraint that
# matches nothing.
check_run {placement power_grid clocked timed}
source $::env(STAGE_SCRIPT)
