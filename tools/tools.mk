# tool commands, kept here so that the rest of the build names no tool
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck
