# DEF and netlist copies of a stage's database
read_db $::env(LRE_ODB)
write_def $::env(LRE_DEF)
write_verilog $::env(LRE_VERILOG)
