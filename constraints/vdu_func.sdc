set vdu_mode func
source [file join [file dirname [info script]] vdu_common.sdc]
