# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQ_TOOL    := eqcheck

# Place and route
PNR        := $(PNR_TOOL) -exit
