# Clock tree and the repair behind it

# The tree starts at the clock pin and has 200 ps to reach the flops at the
# slow corner. The skew limit leaves the port registers within 30 ps of the mean.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 60 -apply_ndr none \
  -buf_list "BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_post.tcl
export TILE_CONSTRAINTS = $(SDC_FILE)

# Margins
# Hold inside a block reads 4 to 6 ps worse in flat timing at the top.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
