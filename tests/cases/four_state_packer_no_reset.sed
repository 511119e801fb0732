# Deliberate bad input for scripts/four_state_reset.sh: applied to a copy of rtl/fms_packer.sv, it drops the reset of the output valid flop
/out_valid_q <= 1'b0;/d
