set sdc_mode func
source [file join [file dirname [info script]] rx_port.sdc]
