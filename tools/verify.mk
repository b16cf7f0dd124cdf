# FOUR-STATE SIMULATION
# $(call verify_sim,FILE_LIST,TOP,SEED,PLUSARGS) runs a testbench on RTL or a netlist with the kit's cell and SRAM
# models. Cells run without their specify blocks, so a netlist starts from X and has no delays.
SIM_TOOL ?= poppy
VERIFY_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
verify_sim = $(SIM_TOOL) sim -f $(1) -v $(VERIFY_CELL_MODELS)/sg13g2_stdcell.v -v $(VERIFY_CELL_MODELS)/sg13g2_udp.v \
  -nospecify -DFUNCTIONAL --timescale 1ns/1ps --threads $(VERIFY_THREADS) --top $(2) --seed $(3) $(4)

# EQUIVALENCE
# $(call verify_reference,OUT,SOURCES) writes the RTL as the reference, without the scan outputs that only the
# layout drives. The lane count must be the one that synthesis used.
SYNTH_TOOL ?= gatesyn
verify_reference = $(SYNTH_TOOL) ref --top fbe $(foreach lib,$(VERIFY_LIBERTY),--lib $(lib)) \
  $(if $(LANES),-G LANES=$(LANES)) --remove-port scan_out --findings $(1).findings -o $(1) $(2)

# $(call verify_equiv_job,JOB) fills the job template. An x of the reference may take any value, because the
# reference has out-of-range reads. With two clocks the pulse rule is off, so glitches and crossings are not
# checked here.
VERIFY_EQUIV_BUDGET_S ?= 1800
verify_equiv_job = sed -e "s|@LIBERTY@|$$(printf "'%s', " $(VERIFY_LIBERTY) | sed 's/, $$//')|" \
  -e 's|@THREADS@|$(VERIFY_THREADS)|' -e 's|@BUDGET_S@|$(VERIFY_EQUIV_BUDGET_S)|' tools/equiv.yaml > $(1)

# $(call verify_equiv,DIR) runs the job in DIR. The checker refuses paths through the build link and inputs in its
# own folder, so it runs in the real folder with the inputs in in/. Only exit 0 is a pass.
EQUIV_TOOL ?= eqcheck
verify_equiv = (cd "$$(readlink -f $(1))" && $(EQUIV_TOOL) --config job.yaml)
