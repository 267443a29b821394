# Simulator invocations

SIM_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS := $(SIM_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(SIM_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_MACRO_MODELS := $(foreach m,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
                      $(SIM_KIT_REF)/sg13g2_sram/verilog/$(m).v) \
                    $(SIM_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_THREADS ?= 4
SIM_SEED ?= 1

# Every register and memory starts at X. The cell models run without their specify blocks, and the SRAM models
# take their untimed form (FUNCTIONAL), whose pins reach the memory directly.
SIM_FOUR_STATE_OPTIONS = -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) --seed $(SIM_SEED)

# four-state run of testbench $(1) on sources $(2), log $(3), include folders $(4), defines $(5)
four_state_sim = poppy sim --top $(1) $(SIM_FOUR_STATE_OPTIONS) $(addprefix -D,$(5)) $(addprefix -I,$(4)) \
  $(2) $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) > $(3) 2>&1

# unit test run of testbench $(1) on sources $(2), log $(3), stopped after $(4) seconds
unit_sim = timeout $(4) poppy sim --top $(1) -nospecify -DFUNCTIONAL --threads 1 --seed $(SIM_SEED) \
  $(2) $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) > $(3) 2>&1

# testbench run of tops $(1) on sources $(2) with plusargs $(3) and include folders $(4), log $(5), stopped after $(6) seconds
bench_sim = timeout $(6) poppy sim $(foreach top,$(1),--top $(top)) -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) \
  --seed $(SIM_SEED) $(3) $(addprefix -I,$(4)) $(2) $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) > $(5) 2>&1
