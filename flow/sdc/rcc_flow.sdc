# RCC top constraints, place and route

set rcc_sdc_mode flow
source [file join [file dirname [info script]] rcc_constraints.tcl]
