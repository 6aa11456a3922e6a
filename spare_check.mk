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

# Extra options, such as $(SPARE_CHECK_ACCESS) or --reference-without-spares
SPARE_CHECK_OPTIONS ?=

SPARE_CHECK = python3 scripts/spare_check.py $(SPARE_CHECK_VIEWS) --reference $(SPARE_CHECK_REFERENCE) $(SPARE_CHECK_OPTIONS)

# Pin access of the unused spares
SPARE_CHECK_ACCESS = --pin-access --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: spare-check spare-check-bad spare-access-bad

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

# -----------------------------------------------------------------------------
# Bad layouts for the pin access
# -----------------------------------------------------------------------------

# Release 1.4, routed without keep-outs over its spares' pins
SPARE_ACCESS_OPEN_DEF       := build/spare/flow/11_finish.def
SPARE_ACCESS_OPEN_REFERENCE := build/f160/flow/11_finish.def

SPARE_BAD_OPEN  := $(SPARE_CHECK_BAD_DIR)/access_open
SPARE_BAD_WIRE  := $(SPARE_CHECK_BAD_DIR)/access_wire

# Adds one Metal2 segment of the net to the routing in NETS
SPARE_ADD_WIRE = \
  /^UNITS DISTANCE MICRONS/ { units = $$4 } \
  /^NETS / { inside = 1 } \
  /^END NETS/ { inside = 0 } \
  inside && /^ *- / { current = $$2 } \
  { print } \
  inside && current == net && $$1 == "+" && $$2 == "ROUTED" && !added { \
    printf "      NEW Metal2 ( %d %d ) ( * %d )\n", int(x * units / 5 + 0.5) * 5, int((low - 1) * units + 0.5), int((high + 1) * units + 0.5); \
    added = 1 \
  } \
  END { if (!added) { print "net " net " has no routing to add to" > "/dev/stderr"; exit 1 } }

# The layout of release 1.4 must fail the pin access.
# One wire over a pin: the first checked pin of the layout under check that
# no other net reaches takes a Metal2 segment of a design net across its
# port, and the check must name that pin and net.
spare-access-bad:
	@mkdir -p $(SPARE_CHECK_BAD_DIR)
	python3 scripts/spare_check.py $(SPARE_CHECK_VIEWS) $(SPARE_CHECK_ACCESS) --reference $(SPARE_ACCESS_OPEN_REFERENCE) \
	  --def $(SPARE_ACCESS_OPEN_DEF) --report $(SPARE_BAD_OPEN).txt > $(SPARE_BAD_OPEN).log 2>&1; \
	  test $$? -eq 1 || { cat $(SPARE_BAD_OPEN).log; echo "spare-check did not fail the pin access of release 1.4"; exit 1; }
	grep '^FAIL spare pin access' $(SPARE_BAD_OPEN).log

	$(SPARE_CHECK) $(SPARE_CHECK_ACCESS) --def $(SPARE_CHECK_DEF) --report $(SPARE_BAD_WIRE)_start.txt > $(SPARE_BAD_WIRE)_start.log 2>&1; \
	  test $$? -le 1 || { cat $(SPARE_BAD_WIRE)_start.log; exit 1; }
	grep '^[A-Z]* spare pin access' $(SPARE_BAD_WIRE)_start.log
	@set -e; \
	pin=$$(awk '/^Pins checked$$/ { inside = 1 } inside && $$1 ~ /^spare_g/ && $$8 == 0 { print $$1, $$2, $$4, $$5, $$6, $$7; exit }' $(SPARE_BAD_WIRE)_start.txt); \
	test -n "$$pin" || { echo "no checked pin is clear"; exit 1; }; \
	set -- $$pin; \
	echo "spare $$1 pin $$2, box $$3 $$4 $$5 $$6 um, crossed by $(SPARE_BAD_NET) on Metal2"; \
	awk -v net=$(SPARE_BAD_NET) -v x=$$(awk -v low=$$3 -v high=$$5 'BEGIN { print (low + high) / 2 }') -v low=$$4 -v high=$$6 \
	  '$(SPARE_ADD_WIRE)' $(SPARE_CHECK_DEF) > $(SPARE_BAD_WIRE).def; \
	if $(SPARE_CHECK) $(SPARE_CHECK_ACCESS) --def $(SPARE_BAD_WIRE).def --report $(SPARE_BAD_WIRE).txt > $(SPARE_BAD_WIRE).log 2>&1; then status=0; else status=$$?; fi; \
	test $$status -eq 1 || { cat $(SPARE_BAD_WIRE).log; echo "spare-check did not fail with a wire over $$1 $$2"; exit 1; }; \
	grep '^FAIL spare pin access' $(SPARE_BAD_WIRE).log; \
	grep -E "^ *$$1 +$$2 +$(SPARE_BAD_NET) +Metal2 +wire " $(SPARE_BAD_WIRE).txt || { echo "the report does not list $(SPARE_BAD_NET) over $$1 $$2"; exit 1; }
