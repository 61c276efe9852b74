export DESIGN_NAME = tcm_top
export DESIGN_NICKNAME = tcm_top
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/top/*.sv)) \
                       rtl/common/clock_gate.sv \
                       rtl/common/clock_mux.sv \
                       rtl/common/reset_stage.sv \
                       rtl/common/reset_sync.sv \
                       rtl/common/sram_256x64.sv \
                       $(sort $(wildcard rtl/search/*.sv)) \
                       rtl/common/sram_256x128.sv \
                       rtl/common/sram_64x256.sv
export SDC_FILE = constraints/tcm_top.func.sdc

# The partition's sources are read for its ports only, and it stays a macro in
# the netlist. Its memories' Liberty is there so that its body can be read.
export SYNTH_BLACKBOXES = tcm_search
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = flow/top/synth_canonicalize.tcl
