# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# PLACE AND ROUTE
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION = laypnr --version

# SIMULATION
SIM = poppy sim
SIM_VERSION = poppy --version

# EQUIVALENCE
# tools/eqcheck.sh FOLDER TOP NETLIST STAGES CLOCK -- RTL..., with LIBERTY and REMOVE_PORTS in the environment.
EQCHECK = tools/eqcheck.sh
EQCHECK_VERSION = eqcheck --version
