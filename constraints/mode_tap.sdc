set mode tap
source [file join [file dirname [info script]] srob.sdc]
