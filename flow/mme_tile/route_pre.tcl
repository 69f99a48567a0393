# Clock wiring rule

# Every clock net, leaves too, is routed at double width and spacing.
create_ndr -name clock_double -width {M2:M5 *2} -spacing {M2:M5 *2}
assign_ndr -ndr clock_double -all_clocks
