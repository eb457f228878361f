# Area table of final netlists

AREA_PYTHON ?= /usr/bin/python3
# The ECO revision's final layouts. Its top is the base top's own layout with the
# ECO tiles placed in it, so the top's own cells are read from build/eue_top.
AREA_LEVELS := build/eue_tile_eco build/eue_agg build/eue_top
AREA_OUT ?= build/area

.PHONY: area-table area-table-bad

area-table:
	$(AREA_PYTHON) scripts/area_table.py $(AREA_LEVELS) --out $(AREA_OUT)

# A netlist with a cell of the SRAM-threshold library, whose LEF the table does not read, must fail on that cell
area-table-bad:
	@output=$$($(AREA_PYTHON) scripts/area_table.py tests/cases/bad_area_table/eue_tile_eco \
	  --out $(AREA_OUT)/bad 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "the area table passed a bad input"; exit 1; fi; \
	echo "$$output" | grep -q 'u_requant.sign_invert (INVx1_ASAP7_75t_SRAM) has no area in the cell LEFs' || \
	  { echo "the area table failed for another reason"; exit 1; }; \
	echo "the area table failed on its bad input, as it must"

BAD_CHECKS += area-table-bad
