set sdc_mode shift
source [file join [file dirname [info script]] l0tp_part.sdc]
