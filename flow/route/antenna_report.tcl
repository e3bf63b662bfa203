# Antenna ratios of every gate

read_db $::env(INPUT)
file delete $::env(REPORT)
check_antennas -verbose -report_file $::env(REPORT)
if {![file exists $::env(REPORT)]} {
  error "check_antennas wrote no report"
}
