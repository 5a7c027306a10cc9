# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# PLACE AND ROUTE
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION = laypnr --version

# SIMULATION
SIM = poppy sim
# $(call SIM_TOP,FILE_LIST,TOP): one four-state run of a testbench top; exits 1 on an error
SIM_TOP = poppy sim -f $(1) --top $(2)
SIM_VERSION = poppy --version

# EQUIVALENCE
# tools/eqcheck.sh FOLDER TOP NETLIST STAGES CLOCK -- RTL..., with LIBERTY and REMOVE_PORTS in the environment.
EQUIV = tools/eqcheck.sh
EQUIV_VERSION = eqcheck --version
