foreach lef $::env(UBR_LEFS) {
    read_lef $lef
}
foreach library $::env(UBR_LIBERTY) {
    read_liberty $library
}
read_def $::env(UBR_DEF)
source [file join [file dirname [info script]] views_port_slack.tcl]

# VIEW ALONE
# Every file that the view reads is logged, and one outside the views folder is refused, so
# the sign-off helper cannot come in.
set views_folder [file normalize [file dirname $::env(UBR_SDC)]]

proc guard_sdc_file {command op} {
    set path [file normalize [lindex $command end]]
    puts "sdc file: $path"
    if {[file dirname $path] ne $::views_folder} {
        error "$path lies outside the views folder $::views_folder"
    }
}

trace add execution read_sdc enter guard_sdc_file
trace add execution source enter guard_sdc_file
read_sdc $::env(UBR_SDC)
trace remove execution source enter guard_sdc_file
trace remove execution read_sdc enter guard_sdc_file

foreach name {::at_mean_arrival ::mean_clock_arrival} {
    if {[info commands $name] ne ""} {
        error "$name is defined after the view was read"
    }
}
if {[namespace exists ::clock_arrival]} {
    error "::clock_arrival exists after the view was read"
}
puts "helper procedures: none"

# PORT SLACK
read_spef $::env(UBR_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_port_slack $::env(UBR_PORT_SLACK)
