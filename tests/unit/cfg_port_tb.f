rtl/bayamo_pkg.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/cfg_port.sv
rtl/cfg_regs.sv
tests/unit/cfg_port_tb.sv
