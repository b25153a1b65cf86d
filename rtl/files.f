rtl/hbu_icg.sv
rtl/hbu_reset_sync.sv
rtl/hbu_sram_64x256.sv
rtl/hbu_bank_queue.sv
rtl/hbu_bank_issue.sv
rtl/hbu_bank_rmw.sv
rtl/hbu_bank_clear.sv
rtl/hbu_bank.sv
rtl/hbu_ingress.sv
rtl/hbu_sort4.sv
rtl/hbu_window.sv
rtl/hbu_dispatch_select.sv
rtl/hbu_dispatch.sv
rtl/hbu_readback.sv
rtl/hbu_csr.sv
rtl/hbu_events.sv
rtl/hbu_clkrst.sv
rtl/hbu_top.sv
