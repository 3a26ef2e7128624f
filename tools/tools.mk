# ---------------------------------------------------------------------------
# tools.mk : commands and options of the design tools
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_THREADS ?= 8
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Words: output folder, scoreboard entries
synth_run = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

PNR_THREADS ?= 8
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Words: stage script
pnr_run = laypnr -threads $(PNR_THREADS) -exit $(1)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM_VERSION := $(shell poppy --version 2>/dev/null)

# One bench run, judged by its verdict line. Words: test, more plusargs
quick_bench_run = bash tools/quick_bench.sh $(1) $(2)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_THREADS ?= 8
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Words: netlist, synthesis stages or none, work folder, scoreboard entries
equiv_run = tools/equiv.sh $(1) $(2) $(3) $(4)
