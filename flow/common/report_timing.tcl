# Setup and hold summary with the worst paths

proc report_stage_timing {file} {
  estimate_parasitics -placement
  set channel [open $file w]
  foreach {label kind} {setup max hold min} {
    set wns [worst_slack -$kind]
    set tns [total_negative_slack -$kind]
    set line [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $label $wns $tns]
    puts $line
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
