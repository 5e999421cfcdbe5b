# RTL read by each level's synthesis. The partition reads its own hierarchy only, so that
# an RTL change of the top alone leaves the partition's stages as they are.
TOP_RTL = achernar_pfe.sv pfe_axi_regs.sv pfe_clock_reset.sv pfe_delay_line.sv \
  pfe_rate_counters.sv pfe_reg_pipe.sv pfe_sram_2p256x16.sv
rtl_files = $(if $(filter pfe_channel,$(1)),$(filter-out $(addprefix $(RTL_DIR)/,$(TOP_RTL)), \
  $(sort $(wildcard $(RTL_DIR)/*.sv))),$(sort $(wildcard $(RTL_DIR)/*.sv)))
