# Top layout settings of the 1.25 GHz grade, where they differ from release 1.1

# Input port buffers get a drive of at least one unit for each 2.5 fF of wire.
set port_buffer_load_per_drive 2.5

# The strip's clock is balanced to the tile flops at SS, the corner of the setup
# limits, instead of at the mean of SS and FF. One delay buffer before the
# strip's tap moves it by about 15.6 ps at SS (three moved it 46.8 ps).
set strip_balance_corner slow
set strip_buffer_ps 15.6

# The ECO takes out every hold buffer on the operand inputs before its hold
# repair on extracted wires.
set eco_operand_hold_rebuild 1

# The ECO's hold repair keeps 10 ps. In boucle_mme_1250_layout_3 it repaired
# to 0 ps, and the sign-off then read ten operand inputs at FF up to 4.3 ps
# short, against a reference register 21 ps ahead of the strip's mean.
set eco_hold_margin 10
