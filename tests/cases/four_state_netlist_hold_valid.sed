# Deliberate bad input for scripts/four_state_reset.sh: applied to a copy of the synthesized netlist, it makes the blend valid flop hold its value with no reset
/^ *DFFHQNx[0-9]_ASAP7_75t_[A-Z]* \\u_packer\.blend_valid\$_SDFF_PN0_ *(/,/^ *);/{
    s/\.D([^)]*)/.D(hold_blend_valid)/
    /\.QN(/{
        h
        s/.*\.QN(\([^)]*\)).*/  INVx1_ASAP7_75t_L hold_blend_valid_inverter (.A(\1), .Y(hold_blend_valid));/
        x
    }
    /^ *);/G
}
