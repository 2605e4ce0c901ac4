set sdc_mode flow
source [file join [file dirname [info script]] ananke_pcs.sdc]
