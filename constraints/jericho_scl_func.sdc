# Jericho-SCL functional mode

set constraint_mode func
source [file join [file dirname [info script]] jericho_scl.sdc]
