# Tile netlist with supply connections, from the final database

read_db $::env(VIEWS_INPUT)/final.odb
write_verilog -include_pwr_gnd $::env(VIEWS_OUT)/mme_tile_pg.v
