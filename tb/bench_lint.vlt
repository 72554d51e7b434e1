`verilator_config

// The kit's macro and cell models are not project code. Their specify blocks
// only matter to timed simulation.
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"

// Fields are cut from int arguments and register reads, so their upper bits are never used
lint_off -rule UNUSEDSIGNAL -file "*tb/housefly_vce_tb.sv" -match "Bits of function variable are not used*"

// scan_out is not judged: in a netlist with scan flops it shows their state even with scan_en low
lint_off -rule UNUSEDSIGNAL -file "*tb/housefly_vce_tb.sv" -match "*'scan_out'*"

// Our macro models carry the kit's module names, several to a file
lint_off -rule DECLFILENAME -file "*tb/sram_models.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/sram_models.sv" -match "Bits of function variable are not used*"
