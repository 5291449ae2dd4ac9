set vdu_mode func
set vdu_func_period 5.714
source [file join [file dirname [info script]] vdu_common.sdc]
