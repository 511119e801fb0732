# Cells kept out of the flow, read by flow/flow.mk

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, and SLVT is kept out of synthesis for repair.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
FLOW_DONT_USE_SYNTH := $(FLOW_DONT_USE) SDF* *_ASAP7_75t_SL
