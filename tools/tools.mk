# tool commands; every other make file names only these variables
SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
VERILATE := poppy verilate
EQUIV := eqcheck

THREADS ?= 4

# synthesis of one level, from SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT and SYNTH_BLACKBOX in the environment
SYNTHESIZE = $(SYNTH) tools/synth.tcl

# one layout stage, a Tcl script in OpenROAD's commands
LAYOUT = $(PNR) -exit -no_splash -threads $(THREADS)

# settings of the layout tool's own that the top's stages source once their design is loaded
export TOP_LAYOUT_HOOK := tools/layout_hook_top.tcl

# one four-state simulation, top module first, then files and plusargs
simulate = $(SIM) --top $(1) --build-threads $(THREADS)

# options of a four-state run in which every instance of module $(2) starts from random values of seed $(1)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
