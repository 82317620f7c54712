# Tool commands

# Tools that CI requires on the machine
REQUIRED_TOOLS = gatesyn laypnr poppy eqcheck

# Pin the tools to a CPU list where jobs run side by side (PIN_CPUS=4-7), else run unpinned
PIN = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))

# Synthesis: gatesyn runs its own Tcl script, and the record tells how the run ended
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIS = $(PIN) gatesyn --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Placement and routing: laypnr takes OpenROAD's command line and Tcl
LAYOUT = $(PIN) laypnr -threads $(THREADS) -no_splash -no_init -exit
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# Pictures: OpenROAD draws them from the DEF, since laypnr draws none and OpenROAD cannot read its database
VIEWER = QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_splash -no_init -exit

# Equivalence check, by a script that writes the reference and the job
EQUIVALENCE = PIN_CPUS=$(PIN_CPUS) tools/equivalence.sh
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# Simulation: Poppy, four-state, through a hook that holds its options
SIMULATE = tools/simulate.sh
SIMULATION_VERSION := $(shell poppy --version 2>/dev/null)

# Messages of the layout tool that mean a constraint named nothing
UNMATCHED_CONSTRAINT_CODES = STA-0349 STA-0351 STA-0354 STA-0361 STA-0363 STA-0366 STA-0471
