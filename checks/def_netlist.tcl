# Verilog netlist of a placed DEF, for the scan shift simulation

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
