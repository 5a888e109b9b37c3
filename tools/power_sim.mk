# ============================================================================
# power_sim.mk: simulator command of the workload activity run
# ============================================================================

POWER_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The netlist runs on the kit's cell and SRAM models without delays, so a
# net toggles once per settled change, as the sign-off count takes it.
POWER_SIM_MODELS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(POWER_SIM_KIT)/sg13g2_sram/verilog/$(macro).v) \
                    $(POWER_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(POWER_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    -v $(POWER_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    -v $(POWER_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# Registers and SRAM words start at 0, as in sign-off's workload run. From
# unknown values the capture registers of words not yet written would count
# no toggles (80,508 nets of the clock tree stage stayed unknown past 1 us).
# Arguments: file list, bench top, plusargs, activity file, design instance
power_sim_run = $(SIM) sim $(SIM_FLAGS) --threads 1 --build-threads 4 -nospecify -DFUNCTIONAL \
                --x-initial 0 -initreg 0 -f $(1) --top $(2) --seed 1 $(3) \
                --activity $(4) --activity-scope $(2).$(5)
