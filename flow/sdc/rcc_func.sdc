# RCC top constraints, functional mode

set rcc_sdc_mode func
source [file join [file dirname [info script]] rcc_constraints.tcl]
