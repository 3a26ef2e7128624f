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

# The same script on a patched copy of the sources, run inside the copy
# Words: copy folder, output folder, scoreboard entries
synth_run_in = cd $(1) && gatesyn $(CURDIR)/$(SYNTH_SCRIPT) $(CURDIR)/$(2) $(3) $(SYNTH_THREADS)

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

# The same check inside a patched copy of the sources, against its RTL
# Words: copy folder, netlist, synthesis stages, work folder, scoreboard entries
equiv_run_in = cd $(1) && $(CURDIR)/tools/equiv.sh $(CURDIR)/$(2) $(CURDIR)/$(3) $(CURDIR)/$(4) $(5)

# ---------------------------------------------------------------------------
# ECO unit synthesis
# ---------------------------------------------------------------------------

# The BIST unit alone, inside the patched copy of the sources
# Words: copy folder, constraints, output folder
synth_unit_run_in = cd $(1) && gatesyn $(CURDIR)/tools/synth_unit.tcl $(CURDIR)/$(2) $(CURDIR)/$(3) $(SYNTH_THREADS)
