# tool commands; the flow and the top Makefile use only these variables

THREADS ?= 4

SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

LAYOUT ?= laypnr
LAYOUT_RUN = $(LAYOUT) -exit -no_init -threads $(THREADS)

SIM ?= poppy
SIM_RUN = $(SIM) sim

EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --threads $(THREADS)
