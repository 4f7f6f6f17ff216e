# Cells by kind and power by group

BREAKDOWN = build/breakdown
BREAKDOWN_STAGES = 1_synth 2_1_floorplan 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized \
    3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final
BREAKDOWN_LEVELS = slc_part:$(PART_RESULTS):$(SIGNOFF_PART) slc_top:$(TOP_RESULTS):$(SIGNOFF_TOP)

.PHONY: breakdown

# Count every stage database of both levels, then tabulate
# The target reads the build and sign-off folders as they stand and rebuilds
# nothing, so that it can run on another build's folders.
breakdown:
	@mkdir -p $(BREAKDOWN)
	@for entry in $(BREAKDOWN_LEVELS); do \
	    IFS=: read design results signoff <<< "$$entry"; \
	    counts=$(BREAKDOWN)/$${design}_counts.txt; \
	    rm -f $$counts; \
	    for stage in $(BREAKDOWN_STAGES); do \
	        echo "breakdown: $$design $$stage"; \
	        log=$(BREAKDOWN)/$${design}_$$stage.log; \
	        SLC_ODB=$$results/$$stage.odb $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit scripts/cell_kinds.tcl \
	            > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	        grep "^cell_kinds: $$stage " $$log >> $$counts || { echo "breakdown: no count in $$log"; exit 1; }; \
	    done; \
	    python3 scripts/cell_table.py $$design $$counts $$signoff/report.json > $(BREAKDOWN)/$${design}_cells.txt || exit 1; \
	done
	@echo "breakdown: power by group"
	@python3 scripts/power_groups.py $(SIGNOFF_PART)/report.json $(SIGNOFF_TOP)/report.json > $(BREAKDOWN)/power.txt
	@cat $(BREAKDOWN)/slc_part_cells.txt $(BREAKDOWN)/slc_top_cells.txt $(BREAKDOWN)/power.txt

# Static nets and the buffers on them
# The target reads the stage databases as they stand and rebuilds nothing, so
# that it can run on another build's folders.
STATIC_NET_STAGES = 3_place 5_1_grt 6_final
STATIC_NET_LEVELS = slc_part:$(PART_RESULTS): slc_top:$(TOP_RESULTS):u_frame_fifo.*

.PHONY: static-nets

static-nets:
	@mkdir -p $(BREAKDOWN)
	@for entry in $(STATIC_NET_LEVELS); do \
	    IFS=: read design results rows <<< "$$entry"; \
	    for stage in $(STATIC_NET_STAGES); do \
	        log=$(BREAKDOWN)/$${design}_static_$$stage.log; \
	        SLC_ODB=$$results/$$stage.odb SLC_ROW_REGISTERS="$$rows" \
	            $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit scripts/static_nets.tcl > $$log 2>&1 \
	            || { tail -5 $$log; exit 1; }; \
	        grep "^static_nets:" $$log | sed "s/^static_nets: /$$design /" \
	            || { echo "static_nets: no figures in $$log"; exit 1; }; \
	    done; \
	done
