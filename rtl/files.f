rtl/fms_clock_gate.sv
rtl/fms_reset_sync.sv
rtl/fms_sync.sv
rtl/fms_sram_128x64.sv
rtl/fms_sram_64x64.sv
rtl/fms_skid.sv
rtl/fms_scoreboard.sv
rtl/fms_ingress.sv
rtl/fms_control.sv
rtl/fms_store.sv
rtl/fms_crossbar.sv
rtl/fms_lane.sv
rtl/fms_packer.sv
rtl/fms_config.sv
rtl/fms_apb.sv
rtl/cottonwood_fms.sv
