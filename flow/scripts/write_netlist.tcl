# database to a gate netlist, without the cells that carry no logic
read_db $::env(STAGE_ODB)
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(STAGE_NETLIST)
