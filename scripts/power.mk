# Power table of sign-off runs

POWER_PYTHON ?= /usr/bin/python3
POWER_RUNS ?= build/signoff
POWER_CONFIGS ?= eue_tile_eco eue_agg eue_top_eco
POWER_OUT ?= build/power

.PHONY: power-table power-table-bad

power-table:
	$(POWER_PYTHON) scripts/power_table.py $(addprefix $(POWER_RUNS)/,$(POWER_CONFIGS)) --out $(POWER_OUT)

# A run folder whose instance table is cut off must fail at the cut line
power-table-bad:
	@output=$$($(POWER_PYTHON) scripts/power_table.py tests/cases/bad_power_table/eue_tile_eco \
	  --out $(POWER_OUT)/bad 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "the power table passed a bad input"; exit 1; fi; \
	echo "$$output" | grep -q 'instances.tsv:7: cannot parse' || \
	  { echo "the power table failed for another reason"; exit 1; }; \
	echo "the power table failed on its bad input, as it must"

BAD_CHECKS += power-table-bad
