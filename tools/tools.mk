GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: $(SYNTH_RUN) LEVEL OUT_DIR writes OUT_DIR/synth.v, OUT_DIR/stages and reports
# the first Vt gives the flops and tie cells
SYNTH_VT ?= LVT RVT SLVT
SYNTH_THREADS ?= 4
SYNTH_RUN = SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl

# place and route: $(PNR_RUN) SCRIPT runs one OpenROAD Tcl script
PNR_EXE := $(shell command -v $(LAYPNR))
PNR_RUN = $(PNR_EXE) -no_init -no_splash -exit

# equivalence: $(EQ_RUN) LEVEL NETLIST STAGES WORK_DIR
EQ_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tclsh tools/eqcheck.tcl

# simulation: $(SIM_RUN) -f FILES.f --top TB [--seed N]
SIM_RUN = $(POPPY) sim
