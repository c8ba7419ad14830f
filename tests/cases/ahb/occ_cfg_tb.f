rtl/occ_sync.sv
rtl/occ_reset_sync.sv
rtl/occ_ahb_regs.sv
rtl/occ_cfg_cdc.sv
tests/cases/ahb/occ_cfg_tb.sv
