# ------------------------------------------------------------------
# config.mk
# ORFS synthesis settings of warp_engine
# ------------------------------------------------------------------

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export DESIGN_NAME     = warp_engine
export DESIGN_NICKNAME = warp_engine
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(REPO_DIR)/rtl/warp_pkg.sv \
                         $(filter-out %/warp_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE       ?= $(REPO_DIR)/constraints/func_aged.sdc

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

export CORNER          = WC

# Synthesis maps to LVT alone (the Makefile bars the RVT cells), so flops,
# buffers and ties are LVT. RVT is read only for the ICGx4 that clock_gate
# instantiates. SLVT is left to timing repair, which keeps its share under
# the specification's limit.
export ASAP7_USE_VT    = LVT RVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
# ABC sees only cell delays at SS. Of the 943 ps cycle, uncertainty (30),
# clock to output (90) and setup (40) leave 783 ps, which the aging and
# OCV derates (1.092 x 1.05) reduce to 683 ps, and wires take a further
# 15%. A target of 400 ps gave exactly the same netlist, so the mapping
# does not follow it closely.
export ABC_CLOCK_PERIOD_IN_PS = 580
export SYNTH_REPEATABLE_BUILD = 1

# The dispatcher's pixel queue holds 46 entries of 91 bits, above the
# stock limit of 4,096 bits for a memory that synthesis maps to flops.
export SYNTH_MEMORY_MAX_BITS  = 8192

# The platform's adder map builds every adder as a ripple chain of FAx1
# cells, which ABC cannot restructure. Without it ABC maps the adders for
# delay: placed WNS went from -1.91 to -1.19 ns for 14% more cells.
export ADDER_MAP_FILE         =

# Yosys's own quick ABC pass is skipped, so that the mapping ABC starts
# from the adders' parallel-prefix structure. Multipliers are Booth
# encoded and sums of several terms become carry-save trees: the netlist
# then missed by 257 ps without wires, against 271 ps with array
# multipliers and adder chains.
export SYNTH_ARGS             = -noabc -booth -arith_tree
