# Regenerator partition, functional mode
set sdc_mode func
source [file join [file dirname [info script]] ic_regen.sdc]
