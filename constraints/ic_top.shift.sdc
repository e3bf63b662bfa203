# Canceller top level, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] ic_top.sdc]
