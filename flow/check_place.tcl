# CONSTRAINED ENDPOINTS
# The placed design stops here if any endpoint is left without a timing check.
set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $setup_report
set file [open $setup_report]
set setup_text [read $file]
close $file
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    utl::error FLW 960 "timing setup is not clean, see $setup_report"
}

# PLACEMENT TIMING
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew capacitance fanout} >> $timing_report
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $timing_report

# DEF
write_def $::env(RESULTS_DIR)/3_place.def
