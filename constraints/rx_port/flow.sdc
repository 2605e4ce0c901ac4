set sdc_mode flow
source [file join [file dirname [info script]] rx_port.sdc]
