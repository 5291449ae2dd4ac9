set vdu_mode shift
source [file join [file dirname [info script]] vdu_common.sdc]
