# Top layout settings of release 1.6's 1.25 GHz top, where they differ from
# release 1.2's

source [file dirname [file normalize [info script]]]/../boucle_mme_1250/settings.tcl

# Result stream hold floor
# The strip's clock is balanced to the tiles at SS, so at FF the result
# registers are clocked well ahead of the tile flops. On the first mended
# layout the sign-off read +37.8 ps of hold at res_data[11] at FF against the
# mean of the top's registers, and flat timing read -6.2 ps against a tile flop
# at the mean of both levels, 44 ps later. The result outputs are repaired to a
# floor of 45 ps over the top's reference, which leaves them more than 250 ps
# of setup at SS.
set stream_hold_floors {
  output {res_data[*] res_valid res_block[*] res_row[*] res_job[*] res_last} 45
}
