# Simulator command lines

# Four-state reset check, run by scripts/reset_xcheck; the clock gate cell comes from the kit's model
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SIM = $(SIM) sim --threads 1 --seed 1 -nospecify -v $(XCHECK_CELLS) -f tests/xcheck/srn_xcheck.f --top srn_xcheck_tb
export XCHECK_SIM
