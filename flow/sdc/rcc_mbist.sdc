# RCC top constraints, MBIST mode

set rcc_sdc_mode mbist
source [file join [file dirname [info script]] rcc_constraints.tcl]
