# Tool commands of the flow

# synthesis
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.25
SYNTH_VERSION = $(shell gatesyn --version 2>&1)

# placement and routing, which takes OpenROAD's commands
PNR           = laypnr -no_splash -threads $(THREADS) -exit
PNR_VERSION   = $(shell laypnr --version 2>&1)
# the router's commands beyond OpenROAD's, which the layout scripts call
PNR_HOOKS     = tools/layout.tcl

# open tools for pictures and checks on DEF
OPENROAD      = openroad -no_splash -threads $(THREADS) -exit
VIEWER        = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
