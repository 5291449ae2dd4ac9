set vdu_mode flow
source [file join [file dirname [info script]] vdu_common.sdc]
