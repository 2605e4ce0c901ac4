set sdc_mode func
source [file join [file dirname [info script]] ananke_pcs.sdc]
