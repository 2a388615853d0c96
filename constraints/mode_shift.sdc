set mode shift
source [file join [file dirname [info script]] srob.sdc]
