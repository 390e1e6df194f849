# -----------------------------------------------------------------------------
# congestion_map.mk : congestion heat map of the global route
# -----------------------------------------------------------------------------

# The router's own gcell capacity and usage, read from the global-route
# database, drawn by OpenROAD's routing congestion heat map with save_image.

# =============================================================================
# Inputs
# =============================================================================

CONGESTION_DATABASE ?= $(GLOBAL_ROUTE)
CONGESTION_DEF      ?= $(STAGE_DIR)/7_global_route.def
CONGESTION_DIR      ?= $(BUILD_PATH)/congestion
CONGESTION_TIMEOUT   = 600

# Pixel size, scale bar and the largest small copy
CONGESTION_PIXEL_NM  = 200
CONGESTION_SCALE_UM  = 20
CONGESTION_MAX_KB    = 150

# =============================================================================
# Map
# =============================================================================

.PHONY: congestion-map

congestion-map:
	@for file in $(CONGESTION_DATABASE) $(CONGESTION_DEF); do \
	  test -f $$file || { echo "congestion-map: no file $$file"; exit 1; }; \
	done
	@mkdir -p $(CONGESTION_DIR) && cd $(CONGESTION_DIR) && rm -f gcells.txt gcells.csv heatmap.png congestion.png congestion.rpt
	@cd $(CONGESTION_DIR) && STAGE_IN=$(abspath $(CONGESTION_DATABASE)) GRID_FILE=$(CONGESTION_DIR)/gcells.txt \
	  timeout $(CONGESTION_TIMEOUT) $(call run_layout,$(FLOW_DIR)/congestion_grid.tcl,$(CONGESTION_DIR)/grid.log) \
	  > /dev/null || { tail -20 $(CONGESTION_DIR)/grid.log; exit 1; }
	@grep "^congestion_grid:" $(CONGESTION_DIR)/grid.log
	@cd $(CONGESTION_DIR) && PICTURE_DEF=$(abspath $(CONGESTION_DEF)) GRID_FILE=$(CONGESTION_DIR)/gcells.txt \
	  MAP_FILE=$(CONGESTION_DIR)/heatmap.png PIXEL_NM=$(CONGESTION_PIXEL_NM) VALUES_FILE=$(CONGESTION_DIR)/gcells.csv \
	  REPORT_FILE=$(CONGESTION_DIR)/congestion.rpt QT_QPA_PLATFORM=offscreen \
	  timeout $(CONGESTION_TIMEOUT) openroad -exit -no_init $(FLOW_DIR)/congestion_map.tcl \
	  > $(CONGESTION_DIR)/map.log 2>&1 || { tail -20 $(CONGESTION_DIR)/map.log; exit 1; }
	@grep -q "^end of report" $(CONGESTION_DIR)/congestion.rpt 2> /dev/null \
	  || { tail -20 $(CONGESTION_DIR)/map.log; echo "congestion-map: no complete report"; exit 1; }
	@grep -v "^end of report" $(CONGESTION_DIR)/congestion.rpt
	@bar=$$(( $(CONGESTION_SCALE_UM) * 1000 / $(CONGESTION_PIXEL_NM) )); \
	convert $(CONGESTION_DIR)/heatmap.png -background black -gravity south -splice 0x40 \
	  \( -size $${bar}x6 xc:white \) -gravity southwest -geometry +40+16 -composite \
	  -fill white -pointsize 18 -annotate +$$(( bar + 50 ))+12 "$(CONGESTION_SCALE_UM) um" \
	  $(CONGESTION_DIR)/congestion.png
	@if [ -n "$(CONGESTION_PICTURE)" ]; then \
	  mkdir -p $(dir $(CONGESTION_PICTURE)) && \
	  convert $(CONGESTION_DIR)/congestion.png -resize 60% -colors 16 -define png:compression-level=9 \
	    $(CONGESTION_PICTURE) || exit 1; \
	  size=$$(( $$(stat -c %s $(CONGESTION_PICTURE)) / 1024 )); \
	  if [ $$size -gt $(CONGESTION_MAX_KB) ]; then \
	    echo "congestion-map: $(CONGESTION_PICTURE) takes $$size kB, more than $(CONGESTION_MAX_KB)"; exit 1; \
	  fi; \
	  echo "congestion-map: $(CONGESTION_PICTURE), $$size kB"; \
	fi
