set sdc_mode shift
source [file join [file dirname [info script]] ananke_pcs.sdc]
