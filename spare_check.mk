# -----------------------------------------------------------------------------
# spare_check.mk  Spare cell check and its bad layouts
# -----------------------------------------------------------------------------

SPARE_CHECK_DEF       ?= build/spare/flow/11_finish.def
SPARE_CHECK_REFERENCE ?= build/f160/flow/11_finish.def
SPARE_CHECK_REPORT    ?= build/spare/flow/reports/spare_check.txt
SPARE_CHECK_BAD_DIR   ?= $(dir $(SPARE_CHECK_REPORT))spare_check_bad

# Views as the layout reads them, and the typical corner for leakage
SPARE_CHECK_VIEWS = \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SPARE_CHECK = python3 scripts/spare_check.py $(SPARE_CHECK_VIEWS) --reference $(SPARE_CHECK_REFERENCE)

.PHONY: spare-check spare-check-bad

# Runs on the layouts as they stand and builds neither
spare-check:
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) --report $(SPARE_CHECK_REPORT)

# -----------------------------------------------------------------------------
# Bad layouts
# -----------------------------------------------------------------------------

# Moves every spare group whose cells all lie in the south-west quarter of the
# die by half the die in each direction, into the notch. NETS stay as they are,
# so the copy reads as the original does. Fails when no group moves.
SPARE_SOUTHWEST_MOVE = \
  FNR == 1 { pass++ } \
  /^DIEAREA/ { for (i = 2; i <= NF; i++) if ($$i ~ /^-?[0-9]+$$/) { if (number++ % 2 == 0) { if ($$i > width) width = $$i } else { if ($$i > height) height = $$i } } } \
  /^COMPONENTS / { inside = 1 } \
  /^END COMPONENTS/ { inside = 0 } \
  inside && $$2 ~ /^spare_g[0-9]+_/ { \
    match($$2, /^spare_g[0-9]+_/); group = substr($$2, 1, RLENGTH - 1); \
    place = 0; for (i = 3; i <= NF; i++) if ($$i == "PLACED" || $$i == "FIXED") place = i; \
    if (pass == 1) { if (!(group in seen)) groups++; seen[group] = 1; if (!place || 2 * $$(place + 2) >= width || 2 * $$(place + 3) >= height) outside[group] = 1 } \
    else if (!(group in outside)) { $$(place + 2) += int(width / 2); $$(place + 3) += int(height / 2); $$0 = "    " $$0; moved[group] = 1 } \
  } \
  pass == 2 { print } \
  END { for (group in moved) moved_groups++; print "moved " (moved_groups + 0) " of " (groups + 0) " spare groups" > "/dev/stderr"; if (!moved_groups) exit 1 }

SPARE_BAD_SOUTHWEST := $(SPARE_CHECK_BAD_DIR)/southwest
SPARE_BAD_USED      := $(SPARE_CHECK_BAD_DIR)/used_flop

# The design net that the used spare flop takes, as the hold status ECO does
SPARE_BAD_NET := s_axis_tvalid

# South-west quarter without spares: a distance bar must fail.
# One used spare flop: the check runs at a limit just above the layout's own
# worst register distance, where the layout passes the register bar. The
# nearest spare flop of that register then takes a design net on its D input,
# and the register bar must fail, which it can only do by reading the flop as
# used.
spare-check-bad:
	@mkdir -p $(SPARE_CHECK_BAD_DIR)
	awk '$(SPARE_SOUTHWEST_MOVE)' $(SPARE_CHECK_DEF) $(SPARE_CHECK_DEF) > $(SPARE_BAD_SOUTHWEST).def
	$(SPARE_CHECK) --def $(SPARE_BAD_SOUTHWEST).def --report $(SPARE_BAD_SOUTHWEST).txt > $(SPARE_BAD_SOUTHWEST).log 2>&1; \
	  test $$? -eq 1 || { cat $(SPARE_BAD_SOUTHWEST).log; echo "spare-check did not fail on a layout without south-west spares"; exit 1; }
	grep -E '^FAIL spare (registers|gates)' $(SPARE_BAD_SOUTHWEST).log

	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) --report $(SPARE_BAD_USED)_start.txt > $(SPARE_BAD_USED)_start.log 2>&1; \
	  test $$? -le 1 || { cat $(SPARE_BAD_USED)_start.log; exit 1; }
	@set -e; \
	line=$$(grep '^[A-Z]* spare registers: worst .* um from spare_g' $(SPARE_BAD_USED)_start.log); \
	distance=$$(echo "$$line" | awk '{ print $$7 }'); \
	flop=$$(echo "$$line" | awk '{ sub(",", "", $$10); print $$10 }'); \
	limit=$$(awk -v distance=$$distance 'BEGIN { printf "%.2f", distance + 0.01 }'); \
	echo "worst register at $$distance um from $$flop, limit $$limit um"; \
	sed -e "s/ ( $$flop D )//" -e "s/^\( *- $(SPARE_BAD_NET) ( PIN $(SPARE_BAD_NET) )\)/\1 ( $$flop D )/" $(SPARE_CHECK_DEF) > $(SPARE_BAD_USED).def; \
	test $$(grep -c "( $$flop D )" $(SPARE_BAD_USED).def) -eq 1; \
	grep -q "^ *- $(SPARE_BAD_NET) .*( $$flop D )" $(SPARE_BAD_USED).def; \
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) --limit $$limit --report $(SPARE_BAD_USED)_limit.txt > $(SPARE_BAD_USED)_limit.log 2>&1 || true; \
	grep '^PASS spare registers' $(SPARE_BAD_USED)_limit.log; \
	if $(SPARE_CHECK) --def $(SPARE_BAD_USED).def --limit $$limit --report $(SPARE_BAD_USED).txt > $(SPARE_BAD_USED).log 2>&1; then status=0; else status=$$?; fi; \
	test $$status -eq 1 || { cat $(SPARE_BAD_USED).log; echo "spare-check did not fail with spare flop $$flop used"; exit 1; }; \
	grep '^FAIL spare registers' $(SPARE_BAD_USED).log || { echo "spare-check passed the registers with spare flop $$flop used"; exit 1; }; \
	grep "^ *$$flop *D on $(SPARE_BAD_NET)$$" $(SPARE_BAD_USED).txt || { echo "the report does not list $$flop as used"; exit 1; }
