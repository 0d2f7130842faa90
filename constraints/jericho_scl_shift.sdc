# Jericho-SCL scan shift mode

set constraint_mode shift
source [file join [file dirname [info script]] jericho_scl.sdc]
