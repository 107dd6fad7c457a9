# Flat timing across the hierarchy
#
# The top's routed netlist is linked with the lane's own routed netlist in
# place of its timing view, and each of the six lane copies gets the lane's
# extracted parasitics under its instance path. One mode and one corner a
# session: setup at the slow corner, hold at the fast one.
#
# Environment:
#   MODE          func or shift (selects constraints/soe_top_MODE.sdc)
#   CHECK         setup or hold
#   LIBS          the corner's cell and SRAM Liberty files
#   TOP_NETLIST   the top's final netlist
#   LANE_NETLIST  the lane's final netlist
#   TOP_SPEF      the top's parasitics at the corner
#   LANE_SPEF     the lane's parasitics at the corner
#   LANES         the lane instance names
#   EXTRA_SDC     optional: a file read after the mode's constraints
#   REPORT        the path report written here
#
# The closing line is 'flat timing MODE CHECK: PASS' or '... FAIL' with the
# reason. A driver left without parasitics fails the run unless its net has
# no load (an unused adder carry output, say), since such a net cannot time.

proc fail {message} {
  puts "flat timing $::env(MODE) $::env(CHECK): FAIL ($message)"
  exit 1
}

foreach name {MODE CHECK LIBS TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF LANES REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF} {
  if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
}
set mode $::env(MODE)
set check $::env(CHECK)
switch $check {
  setup { set delay max }
  hold { set delay min }
  default { fail "CHECK must be setup or hold" }
}
set sdc constraints/soe_top_$mode.sdc
if {![file readable $sdc]} { fail "no constraints for mode $mode" }

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design soe_top

# Every lane copy must be in the netlist before its parasitics are read.
foreach lane $::env(LANES) {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "soe_lane"} {
    fail "no soe_lane instance $lane in the top netlist"
  }
  read_spef -path $lane $::env(LANE_SPEF)
}
read_spef $::env(TOP_SPEF)

# Drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loadless 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Found *" $line]} continue
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} {
    set port [get_ports -quiet $line]
    if {[llength $port] == 1} { incr unannotated; continue }
    fail "cannot read the annotation report line '$line'"
  }
  # A pin left unconnected in the netlist (a full adder's unused CON)
  # has no net at all, and so no load.
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    incr loadless
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set out_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $net] == 1 && [llength $loads] == 0 && [llength $out_ports] == 0} {
    incr loadless
  } else {
    incr unannotated
    if {$unannotated <= 10} { puts "unannotated driver: $line" }
  }
}
puts "drivers without parasitics: $unannotated with loads, $loadless without"

# The mode's constraints, with the clock tree built
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  puts "extra constraints: $::env(EXTRA_SDC)"
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Slack in the constraints' unit (ps)
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
set violations [sta::endpoint_violation_count $delay]

report_checks -path_delay $delay -group_path_count 20 -format end > $::env(REPORT)
report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)

# Where the worst path starts and ends: inside a lane, across a lane's edge,
# or in the top's own logic
set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} { fail "no timed path" }
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]

puts [format "flat timing %s %s: worst %+.1f ps, TNS %.1f ps, %d violating endpoints, from %s to %s" \
  $mode $check $worst $tns $violations $start $end]

# The worst path of each kind among the 5,000 worst endpoints
set kinds {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set from_lane [regexp {^u_lane_[0-9]+/} $from]
  set to_lane [regexp {^u_lane_[0-9]+/} $to]
  if {$from_lane && $to_lane && [lindex [split $from /] 0] eq [lindex [split $to /] 0]} {
    set kind "inside a lane"
  } elseif {$from_lane || $to_lane} {
    set kind "across a lane's edge"
  } else {
    set kind "in the top's own logic"
  }
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list [get_property $path slack] $from $to]
  }
}
foreach kind {"inside a lane" "across a lane's edge" "in the top's own logic"} {
  if {[dict exists $kinds $kind]} {
    lassign [dict get $kinds $kind] slack from to
    puts [format "  worst %s: %+.1f ps, from %s to %s" $kind $slack $from $to]
  } else {
    puts "  worst $kind: none among the 5,000 worst endpoints"
  }
}
if {$unannotated > 0} { fail "$unannotated drivers with loads have no parasitics" }
if {$worst < 0} { fail [format "worst slack %.1f ps" $worst] }
puts "flat timing $mode $check: PASS"
