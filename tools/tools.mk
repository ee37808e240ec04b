# tool commands; the flow and the top Makefile use only these variables

THREADS ?= 4

SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

LAYOUT ?= laypnr
LAYOUT_RUN = $(LAYOUT) -exit -no_init -threads $(THREADS)
# the tree builder trades skew for slack unless its own bound is given
CTS_ARGS ?= -max_skew 60

SIM ?= poppy
SIM_RUN = $(SIM) sim
# gate-level runs: registers start at 0, as one of sign-off's starts does, and the model
# build keeps to the run's threads (without --build-threads a cold build took 15)
SIM_GATE_RUN = $(SIM_RUN) --x-initial 0 --build-threads $(GATE_BENCH_THREADS)

EQUIV ?= eqcheck
# threads and budgets are set in the job file, which takes no other option
EQUIV_RUN = $(EQUIV) --config

ifeq ($(filter tools/equiv.mk,$(MAKEFILE_LIST)),)
include tools/equiv.mk
endif

# the installed tools this include names
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(LAYOUT) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
