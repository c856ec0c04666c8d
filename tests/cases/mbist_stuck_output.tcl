# Macro output stuck at one

# Drive the collar's copy of bit 0 of boundary bank 1's read data from a tie
# cell instead of the macro, as an open output pin would leave it.
set macro [$block findInst u_bnd_bank1/u_macro]
set output_pin [$macro findITerm "rd_out\[0\]"]
set net [$output_pin getNet]
$output_pin disconnect
set tie [odb::dbInst_create $block [[$block getDataBase] findMaster TIEHIx1_ASAP7_75t_R] stuck_rd_out_0]
[$tie findITerm H] connect $net
puts "Tied [$net getName] high in place of [$macro getName]/rd_out\[0\]"
