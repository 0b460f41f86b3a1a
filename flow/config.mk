export PLATFORM = asap7
export DESIGN_NAME = gypsum_pnt
export DESIGN_NICKNAME = gypsum_pnt
export WORK_HOME = build/flow/orfs
export NUM_CORES = 4

# sources
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/func.sdc
# the mode files source the shared constraints, so the period is given here
export ABC_CLOCK_PERIOD_IN_PS = 1000

# memories
export ADDITIONAL_LEFS = $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
# The platform's default corner is the fast one. The stock adder map (FAx1,
# HAxp5) and the inner ABC pass of synth cost about 160 ps on 16-bit
# multiplies at this size, so both are off. LVT comes first, which gives the
# flops and clock buffers, and SLVT stays a minority under the speed script.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_AREA = 0

# ABC maps the flat design against its own longest path, so an adder off
# that path is mapped for area, and each correlation accumulator became a
# ripple of majority gates (795 ps of its 1 ns loop with ideal wires). Each
# adder and multiplier is therefore mapped as an operator of its own, with
# a Han-Carlson adder by default (620 ps). The odb that the platform writes
# after synthesis must then be read with its hierarchy.
export SYNTH_WRAPPED_OPERATORS = 1
export OPENROAD_HIERARCHICAL = 1
