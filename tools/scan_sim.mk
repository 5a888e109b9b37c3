# ============================================================================
# scan_sim.mk: simulator command of the scan shift run
# ============================================================================

SIM          ?= poppy
SCAN_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The netlist runs on the kit's cell and SRAM models without delays, from
# unknown flop states, so that scan_out must stay unknown until the chain's
# first bit arrives.
SCAN_SIM_MODELS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(SCAN_SIM_KIT)/sg13g2_sram/verilog/$(macro).v) \
                   $(SCAN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SCAN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   -v $(SCAN_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   -v $(SCAN_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

SCAN_SIM_RUN := $(SIM) sim $(SIM_FLAGS) --threads 1 --build-threads 4 -nospecify -DFUNCTIONAL \
                -f {filelist} --top tgs_scan_tb --seed 1 {plusargs}
