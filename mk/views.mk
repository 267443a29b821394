# Enid-CHE hand-off views

.PHONY: views

# hand-off views: GDS, abstract, timing views of both corners, netlist, parasitics and constraints
VIEWS_DIR := build/views
views: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS_DIR)/timing_model.sdc
	VIEW_CORNER=slow VIEW_LIBRARY=slow_1p08V_125C VIEW_SDC=$(VIEWS_DIR)/timing_model.sdc VIEW_SPEF=$(FLOW_DIR)/final_slow.spef \
	  $(call layout_step,flow/views.tcl,$(FLOW_DIR)/final.odb,$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C)
	VIEW_CORNER=fast VIEW_LIBRARY=fast_1p32V_m40C VIEW_SDC=$(VIEWS_DIR)/timing_model.sdc VIEW_SPEF=$(FLOW_DIR)/final_fast.spef \
	  $(call layout_step,flow/views.tcl,$(FLOW_DIR)/final.odb,$(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C)
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(TOP).v
	cp $(FLOW_DIR)/final_slow.spef $(VIEWS_DIR)/$(TOP)_slow.spef
	cp $(FLOW_DIR)/final_fast.spef $(VIEWS_DIR)/$(TOP)_fast.spef
	cp constraints/func.sdc $(VIEWS_DIR)/$(TOP)_func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
	@ls -l $(VIEWS_DIR)
