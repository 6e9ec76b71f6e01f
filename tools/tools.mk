# Synthesis, router, simulator and equivalence checker

# Cores for this flow's runs
CPUS ?= 7-14
THREADS ?= 8
PIN = taskset -c $(CPUS)

# Synthesis
SYNTH = $(PIN) gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT)

# Router (takes OpenROAD scripts)
PNR = $(PIN) laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit -log $(2).log $(1)

# Simulator
SIM = poppy
# Four-state run of a file list (1) with its bench as top (2); exits 1 on an error or a failed assertion
SIM_RUN = $(SIM) sim -f $(1) --top $(2)
# The same on netlists, with the cells' paths and timing checks off, on the pinned cores
SIM_NETLIST_RUN = $(PIN) $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(THREADS)

# Equivalence checker
EQUIV = eqcheck
