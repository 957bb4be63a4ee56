# Tool command lines

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Place and route, which runs the flow's OpenROAD scripts
PNR = laypnr -threads $(THREADS) -no_splash -no_init -exit
# The same at a given thread count
PNR_AT = laypnr -threads $(1) -no_splash -no_init -exit
PNR_LOG = -log
PNR_HOOKS = tools/hooks
PNR_VERSION = laypnr --version
