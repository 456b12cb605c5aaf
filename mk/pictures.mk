# =============================================================================
# pictures.mk      Layout pictures in runs/ from routed DEFs
# =============================================================================

# The pictures are generated and committed, so a changed script or a new
# routed DEF calls for a new commit of them.
PICTURE_SCRIPT := $(FLOW_SCRIPTS)/picture.tcl

# $(call picture,DEF,LEFS,WIDTH,LOG) draws the routed DEF into $@
picture = $(FLOW_PIN) env QT_QPA_PLATFORM=offscreen FLOW_DEF=$(1) FLOW_LEFS="$(SLOW_LEFS) $(2)" \
            FLOW_PNG=$@ FLOW_PNG_WIDTH=$(3) openroad -exit -no_splash $(PICTURE_SCRIPT) > $(4) 2>&1

.PHONY: pictures pictures-placed pictures-routed grad-readme-picture tile-route-picture tile-spares-picture
grad-readme-picture: runs/attn_grad_readme.png
tile-route-picture: runs/attn_tile_route.png
tile-spares-picture: runs/attn_tile_spares.png

pictures: pictures-placed pictures-routed

pictures-placed: runs/attn_tile_place.png runs/attn_grad_place.png
pictures-routed: runs/attn_grad_readme.png runs/attn_tile_route.png runs/attn_grad_route.png

runs/attn_tile_place.png: $(TILE_BUILD)/3_place.png
	cp $< $@

runs/attn_grad_place.png: $(GRAD_BUILD)/3_place.png
	cp $< $@

runs/attn_grad_route.png: $(GRAD_BUILD)/6_final.png
	cp $< $@

# The README's picture of the routed block, about 1600 by 290 pixels
runs/attn_grad_readme.png: $(GRAD_BUILD)/6_final.def $(TILE_BUILD)/attn_tile.lef $(PICTURE_SCRIPT)
	mkdir -p $(GRAD_BUILD)/logs
	$(call picture,$<,$(TILE_BUILD)/attn_tile.lef,1600,$(GRAD_BUILD)/logs/readme_picture.log)

runs/attn_tile_route.png: $(TILE_BUILD)/6_final.def $(PICTURE_SCRIPT)
	mkdir -p $(TILE_BUILD)/logs
	$(call picture,$<,,640,$(TILE_BUILD)/logs/route_picture.log)

# Spare groups of the routed tile, in red over the cells
runs/attn_tile_spares.png: $(TILE_BUILD)/6_final.def $(FLOW_SCRIPTS)/picture_spares.tcl
	mkdir -p $(TILE_BUILD)/logs
	$(FLOW_PIN) env QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_LEFS="$(SLOW_LEFS)" FLOW_PNG=$@ FLOW_PNG_WIDTH=640 \
	  openroad -exit -no_splash $(FLOW_SCRIPTS)/picture_spares.tcl > $(TILE_BUILD)/logs/spares_picture.log 2>&1
