# Project checks beside the sign-off command

CHECK_PYTHON ?= /usr/bin/python3
CHECK_BUILD ?= build
CHECK_WORK ?= $(CHECK_BUILD)/checks
CHECK_SIGNOFF ?= $(CHECK_BUILD)/signoff
FLAT_SIGNOFF ?= $(CHECK_SIGNOFF)
CHECK_LEVELS := eue_tile eue_agg eue_top
STA ?= sta
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

OWN_CHECKS := check-fourstate $(addprefix check-scan-shift-,$(CHECK_LEVELS)) check-slvt check-outline \
  $(addprefix check-route-,$(CHECK_LEVELS)) check-flat-timing check-clock-skew check-ir-split check-views
BAD_CHECKS := check-fourstate-bad check-fourstate-stall-bad check-scan-shift-bad check-slvt-bad check-outline-bad check-route-bad \
  check-clock-skew-bad check-ir-split-bad check-flat-timing-bad check-flat-margin-bad equivalence-bad equivalence-top-bad bench-watch-bad check-release-bad \
  check-views-bad

include scripts/bench.mk

.PHONY: own-checks own-checks-bad check-release $(OWN_CHECKS) $(BAD_CHECKS) check-fourstate-rtl check-fourstate-netlist fourstate-ci \
  $(addprefix check-slvt-,$(CHECK_LEVELS))

# Run every check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# The released partitions' netlists and final layouts: 800 MHz of release 1.1, the 900 MHz grade of release 1.2,
# the spare-cell revision and the change of release 1.4, the area recovery of release 1.5; and the five
# laid-out tops of release 1.6
RELEASE_HASHES ?= flow/release_800.sha256 flow/release_900.sha256 flow/release_spare.sha256 flow/release_area.sha256 \
  flow/release_tops.sha256
check-release:
	sha256sum --check --strict $(RELEASE_HASHES)

# Four-state run of the first pass, on the RTL and on the netlists
check-fourstate: check-fourstate-rtl check-fourstate-netlist

# FOURSTATE_RTL names another file list of the design, such as a patched copy
FOURSTATE_RTL ?=
check-fourstate-rtl:
	$(CHECK_PYTHON) scripts/check_fourstate.py rtl --build $(CHECK_BUILD) --work $(CHECK_WORK) \
	  $(if $(FOURSTATE_RTL),--files $$(cat $(FOURSTATE_RTL)))

check-fourstate-netlist:
	$(CHECK_PYTHON) scripts/check_fourstate.py netlist --build $(CHECK_BUILD) --work $(CHECK_WORK)

# Scan shift through every chain
$(addprefix check-scan-shift-,$(CHECK_LEVELS)): check-scan-shift-%:
	$(CHECK_PYTHON) scripts/check_scan_shift.py $* --build $(CHECK_BUILD) --work $(CHECK_WORK)

# SLVT share of each level
check-slvt:
	$(CHECK_PYTHON) scripts/check_slvt.py $(CHECK_LEVELS) --build $(CHECK_BUILD)

$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%:
	$(CHECK_PYTHON) scripts/check_slvt.py $* --build $(CHECK_BUILD)

# Die outline and channels between partitions
# OUTLINE_FLAGS lets an implementation give its own aspect range
OUTLINE_FLAGS ?=
check-outline:
	$(CHECK_PYTHON) scripts/check_outline.py --build $(CHECK_BUILD) $(OUTLINE_FLAGS)

# The partitions' and the top's timing views in corner order, each written without a driving cell
VIEW_FOLDERS = $(CHECK_BUILD)/eue_tile/views $(CHECK_BUILD)/eue_agg/views $(CHECK_BUILD)/eue_top/views \
  $(CHECK_BUILD)/eue_top/balance
# No layout stage needs the base top's views, so the check asks for them. The
# ECO revision's folder of links takes the same top.
check-views: $(if $(filter build build/eco_view,$(CHECK_BUILD)),views-eue_top)
	$(CHECK_PYTHON) scripts/check_views.py $(VIEW_FOLDERS)

check-views-bad:
	@$(CHECK_PYTHON) tests/cases/bad_views/views_copy.py eue_tile $(CHECK_BUILD)/eue_tile/views $(CHECK_WORK)/bad_views
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_views.py $(CHECK_WORK)/bad_views,FAIL views/.*fast highest delay .* is not below the typical one)
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_views.py $(CHECK_WORK)/bad_views,holds set_driving_cell)

# Overflow in macro channels and pin access at SRAM pins
$(addprefix check-route-,$(CHECK_LEVELS)): check-route-%:
	$(CHECK_PYTHON) scripts/check_route_reports.py $* --build $(CHECK_BUILD)

# Flat timing in each mode and corner, one session each
# Setup at the slow corner and hold at the fast one must reach the margins (ps).
FLAT_SETUP_MARGIN ?= 0
FLAT_HOLD_MARGIN ?= 0
check-flat-timing:
	@mkdir -p $(CHECK_WORK)/flat; failed=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat: $$mode $$corner"; \
	  FLAT_BUILD=$(CHECK_BUILD) FLAT_SIGNOFF=$(FLAT_SIGNOFF) FLAT_GRADE_SDC=$(GRADE_SDC) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SETUP_MARGIN=$(FLAT_SETUP_MARGIN) FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) FLAT_OUT=$(CHECK_WORK)/flat timeout 3600 $(STA) -no_init -exit -threads 4 scripts/flat_timing.tcl \
	    > $(CHECK_WORK)/flat/$${mode}_$${corner}.log 2>&1 || failed="$$failed $$mode/$$corner"; \
	  grep '^flat:' $(CHECK_WORK)/flat/$${mode}_$${corner}.log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# Clock spread across partition boundaries, from the register tables of flat timing
check-clock-skew:
	$(CHECK_PYTHON) scripts/check_clock_skew.py --flat $(CHECK_WORK)/flat --modes $(FLAT_MODES)

# Static IR drop shared out between the levels
# IR_BUILD is the build folder whose layouts the sign-off runs read
IR_BUILD ?= $(CHECK_BUILD)
check-ir-split:
	$(CHECK_PYTHON) scripts/check_ir_split.py --signoff $(CHECK_SIGNOFF) --build $(IR_BUILD)

# Each check must fail on its bad input
own-checks-bad:
	@failed=""; \
	for target in $(BAD_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks that did not fail on their bad input:$$failed"; exit 1; fi; \
	echo "every check failed on its bad input"

# Pass only when the command fails and prints the expected miss
expect_miss = output=$$($(1) 2>&1); status=$$?; echo "$$output" | tail -n 12; \
  if [ $$status -eq 0 ]; then echo "the check passed a bad input"; exit 1; fi; \
  echo "$$output" | grep -q -- '$(2)' || { echo "the check failed without '$(2)'"; exit 1; }; \
  echo "the check failed on its bad input, as it must"

check-fourstate-bad:
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_fourstate.py rtl --work $(CHECK_WORK)/bad \
	  --files tests/cases/bad_fourstate/eue_top.sv,unknown control output)

# The tile's pass control without its assignment of stall_now, made from the
# RTL at build time: the stall flag is then never driven, and the four-state
# run must read STALL_CYCLES as unknown from the end of the resets on
STALL_BAD_WORK := $(CHECK_WORK)/bad/stall
check-fourstate-stall-bad:
	@mkdir -p $(STALL_BAD_WORK)
	@awk '/^  assign stall_now = / { removed++; next } { print } \
	  END { if (removed != 1) { print "check-fourstate-stall-bad: found " removed + 0 " assignments of stall_now, expected 1" > "/dev/stderr"; exit 1 } }' \
	  rtl/eue_tile_control.sv > $(STALL_BAD_WORK)/eue_tile_control.sv
	@sed 's#^rtl/eue_tile_control.sv$$#$(STALL_BAD_WORK)/eue_tile_control.sv#' rtl/eue_top.f > $(STALL_BAD_WORK)/eue_top.f
	@grep -q '^$(STALL_BAD_WORK)/eue_tile_control.sv$$' $(STALL_BAD_WORK)/eue_top.f \
	  || { echo "check-fourstate-stall-bad: rtl/eue_tile_control.sv is not in rtl/eue_top.f"; exit 1; }
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_fourstate.py rtl --work $(STALL_BAD_WORK) \
	  --files $$(cat $(STALL_BAD_WORK)/eue_top.f),unknown read data after the resets at 0x01c)

# The four-state run of the RTL, and its two bad inputs, on every landing
fourstate-ci: check-fourstate-rtl check-fourstate-bad check-fourstate-stall-bad

check-scan-shift-bad:
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_scan_shift.py eue_tile --work $(CHECK_WORK)/bad \
	  --netlist tests/cases/bad_scan_shift/eue_tile_broken_chain.v,FAIL shift/1)

check-slvt-bad:
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_slvt.py eue_tile \
	  --netlist tests/cases/bad_slvt/eue_tile_slvt.v,FAIL slvt/eue_tile)

check-outline-bad:
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_outline.py --def tests/cases/bad_outline/eue_top.def \
	  --lef tests/cases/bad_outline/partitions.lef,FAIL outline/aspect)

check-route-bad:
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_route_reports.py eue_tile --level-dir tests/cases/bad_route,FAIL overflow/eue_tile)
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_route_reports.py eue_tile --level-dir tests/cases/bad_route,FAIL route/eue_tile/hold)

check-clock-skew-bad:
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_clock_skew.py --flat tests/cases/bad_clock_skew --modes func,FAIL skew/func/slow)

check-release-bad:
	@$(call expect_miss,sha256sum --check --strict tests/cases/bad_release_hash/release_800.sha256,eue_tile/6_final.def: FAILED$$)

check-ir-split-bad:
	@$(call expect_miss,$(CHECK_PYTHON) scripts/check_ir_split.py --signoff tests/cases/bad_ir,FAIL ir/eue_tile)

# Needs each level's final netlist, as the real run does
check-flat-timing-bad:
	@mkdir -p $(CHECK_WORK)/bad/flat
	@$(call expect_miss,env FLAT_BUILD=$(CHECK_BUILD) FLAT_SIGNOFF=$(FLAT_SIGNOFF) FLAT_GRADE_SDC=$(GRADE_SDC) FLAT_MODE=func \
	  FLAT_CORNER=slow FLAT_OUT=$(CHECK_WORK)/bad/flat FLAT_SDC=tests/cases/bad_flat_timing/eue_top_func_late.sdc \
	  $(STA) -no_init -exit -threads 4 scripts/flat_timing.tcl,setup slack -.* ps is under 0.0 ps)

# A hold margin above every real hold slack must fail at the fast corner
check-flat-margin-bad:
	@mkdir -p $(CHECK_WORK)/bad/flat_margin
	@$(call expect_miss,env FLAT_BUILD=$(CHECK_BUILD) FLAT_SIGNOFF=$(FLAT_SIGNOFF) FLAT_GRADE_SDC=$(GRADE_SDC) FLAT_MODE=func \
	  FLAT_CORNER=fast FLAT_HOLD_MARGIN=500 FLAT_OUT=$(CHECK_WORK)/bad/flat_margin \
	  $(STA) -no_init -exit -threads 4 scripts/flat_timing.tcl,hold slack .* ps is under 500.0 ps)
