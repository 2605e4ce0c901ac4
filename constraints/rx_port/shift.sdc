set sdc_mode shift
source [file join [file dirname [info script]] rx_port.sdc]
