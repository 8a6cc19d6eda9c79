`verilator_config
// the package also serves the other units
lint_off -rule UNUSEDPARAM -file "*rtl/rpu_pkg.sv"
lint_off -rule UNUSEDLOOP -file "*rtl/rpu_pkg.sv"
// scan chains are stitched in layout, so scan_in has no RTL load
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpu_top.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpu_bank.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpu_scoreboard.sv" -match "*scan_in*"
// outputs left open on purpose: partition scan outputs, the result valid, the queue's next-head key, the count queues' unused outputs
lint_off -rule PINCONNECTEMPTY -file "*rtl/rpu_top.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/rpu_decoder.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/rpu_data_port.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/rpu_parity_port.sv"
