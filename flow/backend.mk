# avellino_rfa back-end stages

FINAL          = $(BUILD)/final
BACKEND_INPUTS := flow/backend_settings.tcl flow/corners.tcl
CELL_TAGS      := L R SL
MACRO_NAMES    := fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46

# The router alone runs on more threads, pinned so that its result repeats
export ROUTE_THREADS := 11

# The fakeram and fakeregfile macros have no layout, so they stay empty cells in the GDS
export GDS_ALLOW_EMPTY := fake.*

KLAYOUT_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,$(CELL_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS       := $(foreach tag,$(CELL_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: cts route route-repair final views handoff eco eco-round image-final
.PHONY: stage-cts stage-cts-repair stage-global-route stage-detail-route stage-route-repair stage-fill stage-final

# Clock tree stages
stage-cts: stage-detail-place
	$(call run_stage,4_1_cts,flow/cts.tcl,$(BACKEND_INPUTS) $(BUILD)/3_place.odb)

stage-cts-repair: stage-cts
	$(call run_stage,4_cts,flow/cts_repair.tcl,$(BACKEND_INPUTS) $(BUILD)/4_1_cts.odb)

cts: stage-cts-repair

# Routing stages
stage-global-route: stage-cts-repair
	$(call run_stage,5_1_grt,flow/global_route.tcl,$(BACKEND_INPUTS) $(BUILD)/4_cts.odb)

stage-detail-route: stage-global-route
	$(call run_stage,5_2_route,flow/detail_route.tcl,$(BACKEND_INPUTS) $(BUILD)/5_1_grt.odb)

# The repair stage stays out of the chain. On route-2's database it began a full pass over the die
# (661 violations at 80% of its first pass, after 28 minutes), for 4 markers that sit where two
# stacked filter banks meet and so come from the floorplan. Run it by hand with make route-repair.
stage-route-repair: stage-detail-route
	$(call run_stage,5_2_repair,flow/route_repair.tcl,flow/violations.tcl $(BACKEND_INPUTS) $(BUILD)/5_2_route.odb)

route-repair: stage-route-repair

stage-fill: stage-detail-route
	$(call run_stage,5_3_fill,flow/fill.tcl,$(BACKEND_INPUTS) $(BUILD)/5_2_route.odb)

route: stage-fill

# Final database, netlist, SPEF and SDC
define final_stage
	$(call run_stage,6_final,flow/final.tcl,$(BACKEND_INPUTS) $(BUILD)/5_3_fill.odb)
	@for mode in func shift; do \
		echo "flow: reporting $$mode timing"; \
		TIMING_MODE=$$mode FLOW_BUILD=$(BUILD) $(OPENROAD) flow/report_final.tcl > $(BUILD)/logs/6_report_$$mode.log 2>&1 \
			|| { tail -n 20 $(BUILD)/logs/6_report_$$mode.log; exit 1; }; \
		cat $(BUILD)/reports/6_$${mode}_summary.txt; \
	done
endef

stage-final: stage-fill
	$(final_stage)

final: stage-final

# Hand-off views: GDS, abstract LEF and one Liberty model a corner
# The generated .lyt names its LEFs relative to the DEF's folder, as KLayout reads them from there.
define view_recipes
	@echo "flow: streaming $(FINAL)/avellino_rfa.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FINAL)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FINAL)
	@klayout -zz -rd design_name=avellino_rfa -rd in_def=$(FINAL)/avellino_rfa.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(FINAL)/avellino_rfa.gds \
		-rd tech_file=$(FINAL)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/6_gds.log; echo "flow: GDS FAILED"; exit 1; }
	@for corner in slow fast; do \
		echo "flow: writing the $$corner timing model"; \
		VIEW_CORNER=$$corner FLOW_BUILD=$(BUILD) $(OPENROAD) flow/views.tcl > $(BUILD)/logs/6_views_$$corner.log 2>&1 \
			|| { tail -n 20 $(BUILD)/logs/6_views_$$corner.log; echo "flow: views FAILED"; exit 1; }; \
	done
	@ls -l $(FINAL)
endef

views: stage-final
	$(view_recipes)

# ECO round on the final database
# A round reads $(BUILD)'s final database and SPEF and builds a new variant in $(BUILD)/eco, whose
# final/ then holds the views. Run it again with BUILD=$(BUILD)/eco for a further round.
ECO_BUILD = $(BUILD)/eco
export ECO_SOURCE

eco: views
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_SOURCE=$(abspath $(BUILD)) eco-round

eco-round:
	$(call run_stage,5_3_fill,flow/eco.tcl,$(BACKEND_INPUTS) $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/final/avellino_rfa_slow.spef)
	$(final_stage)
	$(view_recipes)

# Copy the ECO round's abstract and timing models into views/, where they are committed for integration
# The sign-off check rebuilt holds the committed copies to the ones that make eco builds.
handoff: eco
	@mkdir -p views
	@cp $(ECO_BUILD)/final/avellino_rfa.lef $(ECO_BUILD)/final/avellino_rfa_slow.lib \
		$(ECO_BUILD)/final/avellino_rfa_fast.lib views/
	@ls -l views

# Picture of the ECO round's layout
image-final:
	@IMAGE_DB=$(ECO_BUILD)/final/avellino_rfa.odb IMAGE_PNG=$(ECO_BUILD)/avellino_rfa_final.png IMAGE_WIDTH=1000 FLOW_BUILD=$(BUILD) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -gui -exit flow/image.tcl \
		> $(BUILD)/logs/6_image.log 2>&1 || { tail -n 20 $(BUILD)/logs/6_image.log; exit 1; }
	@echo "flow: wrote $(ECO_BUILD)/avellino_rfa_final.png"
