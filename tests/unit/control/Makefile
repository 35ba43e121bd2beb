ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_control
RTL := $(ROOT)/rtl
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IVERILOG := iverilog -g2012 -I $(CURDIR)
CELLS := $(RTL)/clk_gate.sv $(ROOT)/tests/netlist/sequential_cells.v

FILES_spi := $(CELLS) $(RTL)/teq_pkg.sv $(RTL)/clk_sync.sv $(RTL)/spi_counter.sv $(RTL)/spi_top.sv tb_spi.sv
FILES_counter := $(CELLS) $(RTL)/spi_counter.sv tb_counter.sv
FILES_tap := tie_cells.v $(RTL)/clk_sync.sv $(RTL)/tap_tdo.sv $(RTL)/version_tie.sv $(RTL)/tap_top.sv tb_tap.sv
FILES_out := $(CELLS) $(RTL)/teq_pkg.sv $(RTL)/clk_div.sv $(RTL)/out_stage.sv $(RTL)/out_port.sv $(RTL)/out_top.sv tb_out.sv
FILES_mbist := $(CELLS) tie_cells.v $(RTL)/teq_pkg.sv $(RTL)/clk_sync.sv $(RTL)/tap_tdo.sv $(RTL)/version_tie.sv \
  $(RTL)/tap_top.sv \
  $(RTL)/mbist_top.sv $(RTL)/mem_sp.sv $(RTL)/mem_dp.sv \
  $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb_mbist.sv

.PHONY: all spi counter tap out mbist

all: spi counter tap out mbist

spi counter tap out:
	mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_$@.vvp -s tb_$@ $(FILES_$@)
	vvp -n $(BUILD)/tb_$@.vvp | tee $(BUILD)/tb_$@.log
	grep -q "^PASS" $(BUILD)/tb_$@.log

mbist:
	mkdir -p $(BUILD)
	$(IVERILOG) -DFUNCTIONAL -o $(BUILD)/tb_mbist.vvp -s tb_mbist $(FILES_mbist)
	vvp -n $(BUILD)/tb_mbist.vvp | tee $(BUILD)/tb_mbist.log
	grep -q "^PASS" $(BUILD)/tb_mbist.log
