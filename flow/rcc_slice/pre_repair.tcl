# Slice repair after placement

source $::env(RCC_ROOT)/flow/common/pre_repair.tcl

# Size and swap first, over every failing endpoint. On 2,424 endpoints at
# -473 ps the stock repair, which also buffers and clones, made no step in
# its first seven minutes, while these moves are cheap. The stock repair then
# works on what is left.
estimate_parasitics -placement
repair_timing -setup -sequence sizeup,swap,vt_swap -skip_last_gasp -repair_tns 100 -verbose
