# ============================================================================
# pictures.mk : congestion and layout pictures of the releases
# ============================================================================

.PHONY: congestion-pictures

PICTURES_DIR   ?= build/pictures
PICTURES_R11   ?= build/layout
PICTURE_SCRIPT  = scripts/congestion_picture.tcl
# The viewer writes full color, some 1 MB a picture
PICTURE_SHRINK ?= magick

# Both releases in the same window, which holds the tightest area of each
# (release 1.1 at 1584, 1454 and release 1.2 at 1541, 1123)
PICTURE_X      ?= 1560
PICTURE_Y      ?= 1300
PICTURE_SIDE   ?= 500
PICTURE_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PROCMON_DIR=$(PROCMON_DIR) \
                  THREADS=$(LAYOUT_THREADS) X=$(PICTURE_X) Y=$(PICTURE_Y) SIDE=$(PICTURE_SIDE)

# $(1) picture name, $(2) layout folder, $(3) settings file. The router
# routes the tree stage again and writes its gcell grid, and the viewer
# draws the grid over the same stage's DEF.
define congestion_picture
@for file in $(2)/4_cts.odb $(2)/4_cts.def; do \
  test -s $$file || { echo "congestion-pictures: $$file is missing"; exit 1; }; done
rm -f $(PICTURES_DIR)/$(1).png $(PICTURES_DIR)/$(1).grid
$(PICTURE_ENV) LAYOUT_SETTINGS="$(3)" DB=$(2)/4_cts.odb GRID=$(PICTURES_DIR)/$(1).grid \
    $(PNR) -exit $(PICTURE_SCRIPT) > $(PICTURES_DIR)/$(1)_route.log 2>&1 \
    || { tail -20 $(PICTURES_DIR)/$(1)_route.log; exit 1; }
grep -h 'GRT-9010\|GRT-9011' $(PICTURES_DIR)/$(1)_route.log
$(PICTURE_ENV) DEF=$(2)/4_cts.def GRID=$(PICTURES_DIR)/$(1).grid IMAGE=$(PICTURES_DIR)/$(1).png \
    QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) -gui $(PICTURE_SCRIPT) \
    > $(PICTURES_DIR)/$(1)_picture.log 2>&1 || { tail -20 $(PICTURES_DIR)/$(1)_picture.log; exit 1; }
@test -s $(PICTURES_DIR)/$(1).png || { echo "congestion-pictures: $(1).png is empty"; exit 1; }
$(PICTURE_SHRINK) $(PICTURES_DIR)/$(1).png -dither None -colors 64 PNG8:$(PICTURES_DIR)/$(1).png
@echo "congestion-pictures: $(PICTURES_DIR)/$(1).png, $$(stat -c %s $(PICTURES_DIR)/$(1).png) bytes"
endef

congestion-pictures:
	@mkdir -p $(PICTURES_DIR)
	$(call congestion_picture,congestion_r11,$(PICTURES_R11),)
	$(call congestion_picture,congestion_r12,$(R12_LAYOUT_DIR),$(R12_SETTINGS))
	$(call congestion_picture,congestion_r13,$(R13_LAYOUT_DIR),$(R13_SETTINGS))
	$(call congestion_picture,congestion_r14,$(R14_LAYOUT_DIR),$(R14_SETTINGS))

# Layout pictures of releases 1.2, 1.3 and 1.4, the README's being the newest:
# the flow's final picture, reduced to 800 pixels and 64 colors
.PHONY: routed-picture

# $(1) layout folder, $(2) picture name
define routed_picture
@test -s $(1)/aubisque_final.png || { echo "routed-picture: $(1)/aubisque_final.png is missing"; exit 1; }
$(PICTURE_SHRINK) $(1)/aubisque_final.png -resize 800x800 -dither None -colors 64 PNG8:$(PICTURES_DIR)/$(2).png
@echo "routed-picture: $(PICTURES_DIR)/$(2).png, $$(stat -c %s $(PICTURES_DIR)/$(2).png) bytes"
endef

routed-picture:
	@mkdir -p $(PICTURES_DIR)
	$(call routed_picture,$(R12_LAYOUT_DIR),aubisque_r12_routed)
	$(call routed_picture,$(R13_LAYOUT_DIR),aubisque_r13_routed)
	$(call routed_picture,$(R14_LAYOUT_DIR),aubisque_r14_routed)
