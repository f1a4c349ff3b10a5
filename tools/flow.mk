SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config
EQUIV_CHECK = tools/equiv.sh

# tool-specific settings that the flow picks up through its hooks
PNR_HOOKS := tools/pnr_hooks.tcl

TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR); do $$tool --version 2>/dev/null | head -1; done)
