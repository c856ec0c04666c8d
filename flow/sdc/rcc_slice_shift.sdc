# RCC slice constraints, scan shift mode

set rcc_sdc_mode shift
source [file join [file dirname [info script]] rcc_slice_constraints.tcl]
