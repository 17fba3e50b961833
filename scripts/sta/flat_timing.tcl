# ============================================================================
# flat_timing.tcl
# Flat setup and hold of both levels in one mode and corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set report $out_dir/flat_timing.$mode.$corner.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Credit-gating path into the slot grant registers
set grant_registers [get_pins -quiet {u_sched.grant_*_reg/D}]
if {[llength $grant_registers] == 0} {
  puts "flat_timing: FAIL $mode $corner no slot grant register input u_sched.grant_*_reg/D in the netlist"
  exit 1
}
set gating_report $out_dir/credit_gating.$mode.$corner.txt
report_checks -path_delay max -to $grant_registers -format full_clock_expanded > $gating_report
set gating_path [lindex [find_timing_paths -path_delay max -to $grant_registers] 0]
puts [format "note: credit gating %s %s setup slack %.3f ns at %s" $mode $corner \
  [get_property $gating_path slack] [get_full_name [get_property $gating_path endpoint]]]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at both; setup at the fast
# corner is reported alone. A slack of 1e30 means that no path was timed,
# which fails as well.
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]

set failed {}
if {$corner eq "slow" && !($setup >= 0.0 && $setup < 1e6)} {
  lappend failed setup
}
if {!($hold >= 0.0 && $hold < 1e6)} {
  lappend failed hold
}

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set line [format "flat_timing: %-4s %-5s %-4s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f  %s" \
  $verdict $mode $corner $setup $setup_total $hold $hold_total $parasitics]
if {[llength $failed]} {
  append line ", fails [join $failed { and }]"
}
if {$corner ne "slow"} {
  append line ", setup reported only"
}
puts $line
set figures [open $out_dir/flat_timing.$mode.$corner.figures w]
puts $figures $line
close $figures

if {[llength $failed]} {
  exit 1
}
