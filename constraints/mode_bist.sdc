set mode bist
source [file join [file dirname [info script]] srob.sdc]
