# tool commands, kept here so that the rest of the build names no tool
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# install locations of the flow platform and the process kits on this machine
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
