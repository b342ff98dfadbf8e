# ============================================================================
# masks.mk : layer comparison of revision 3 against release 1.3
# ============================================================================

# The kit's stream layer map names the layers, and the flow's KLayout
# technology names the die area layer that the DEF reader adds (235/0).
REV3_PYTHON     ?= $(or $(PYTHON_EXE),python3)
REV3_LAYER_MAP  := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
REV3_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
REV3_MASKS_DEPS := rev3/mask_layers.py $(REV3_LAYER_MAP) $(REV3_LAYER_TECH)
REV3_MASKS_RUN   = $(REV3_PYTHON) rev3/mask_layers.py --layer-map $(REV3_LAYER_MAP) \
                   --tech $(REV3_LAYER_TECH) --threads $(THREADS)

REV3_NEGATIVE := $(REV3_OUT)/masks_negative

# ============================================================================
# Masks to remake
# ============================================================================

# Passes only when some layer differs and every differing layer is a metal
# or via layer. The table of a failed run is printed and not kept.
$(REV3_OUT)/masks.txt: $(REV3_FLOW)/final.gds $(LP_FLOW)/final.gds $(REV3_MASKS_DEPS)
	@mkdir -p $(@D)
	$(REV3_MASKS_RUN) $(LP_FLOW)/final.gds $(REV3_FLOW)/final.gds > $@.new \
	|| { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: rev3-masks rev3-masks-negative
rev3-masks: $(REV3_OUT)/masks.txt

# ============================================================================
# Negative check
# ============================================================================

# Release 1.3's GDS with one placed standard cell moved by one site (54 nm)
# in x. The cell is the logic cell whose instance name sorts first, so that
# every run moves the same one.
define REV3_MOVE_CELL
import sys
import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
site = round(0.054 / layout.dbu)

logic = {cell.cell_index() for cell in layout.each_cell()
         if "_ASAP7_75t_" in cell.name and not cell.name.startswith(("FILLER", "TAPCELL", "DECAP"))}
placed = [(str(instance.property(1)), instance) for instance in top.each_inst() if instance.cell_index in logic]
if not placed:
    sys.exit(f"move_cell: no standard cell placed in {top.name}")
name, instance = min(placed, key=lambda entry: entry[0])

before = instance.trans
instance.transform(db.Trans(site, 0))
print(f"move_cell: {name} ({instance.cell.name}) moved from {before} to {instance.trans} in {top.name}")
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(target, options)
endef

$(REV3_NEGATIVE)/moved.gds: export REV3_MOVE_SCRIPT = $(REV3_MOVE_CELL)
$(REV3_NEGATIVE)/moved.gds: $(LP_FLOW)/final.gds rev3/masks.mk
	@mkdir -p $(@D)
	$(REV3_PYTHON) -c "$$REV3_MOVE_SCRIPT" $(LP_FLOW)/final.gds $@.new > $(@D)/move_cell.log 2>&1 \
	|| { cat $(@D)/move_cell.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $(@D)/move_cell.log

# The comparison must end with status 1 and name a base layer. A pass, a
# read error or a crash fails this target.
rev3-masks-negative: $(REV3_NEGATIVE)/moved.gds $(REV3_MASKS_DEPS)
	@$(REV3_MASKS_RUN) $(LP_FLOW)/final.gds $(REV3_NEGATIVE)/moved.gds > $(REV3_NEGATIVE)/masks.txt; \
	 status=$$?; \
	 cat $(REV3_NEGATIVE)/masks.txt; \
	 if [ $$status -eq 1 ] && grep -q '^Offending layers: .*(base)' $(REV3_NEGATIVE)/masks.txt; then \
	   echo "rev3-masks-negative: PASS, the comparison fails on the moved cell and names base layers"; \
	 else \
	   echo "rev3-masks-negative: FAIL, the comparison ended with status $$status, expected 1 with base layers named"; \
	   exit 1; \
	 fi
