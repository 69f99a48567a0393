# Clock wiring rule

# Every clock net, leaves too, is routed at double spacing. Double width is not
# used because the kit's width tables allow no wire between one and five times
# the least width on M2 to M5, so the router would draw it at the least width.
create_ndr -name clock_spacing -spacing {M2:M5 *2}
assign_ndr -ndr clock_spacing -all_clocks
