set sdc_mode func
source [file join [file dirname [info script]] l0tp_part.sdc]
