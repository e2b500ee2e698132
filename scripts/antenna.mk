# ============================================================================
# antenna.mk  Strict antenna deck on both levels' GDS
# ============================================================================

ANTENNA_LINK_GDS ?= build/jrx_link/results/6_final.gds
ANTENNA_TOP_GDS  ?= build/jrx_top/results/6_final.gds
ANTENNA_DIR      ?= build/antenna
ANTENNA_THREADS  ?= 1
ANTENNA_TIMEOUT  ?= 10800
ANTENNA_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_PYTHON   ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-antenna-strict check-antenna-strict-fault

# Strict copy of the kit's deck
# The kit's deck takes any diffusion on a net, joined on any layer, as its
# diode, so a driver that only a higher metal reaches hides the charge of
# the lower metals. The copy counts a layer's area unless a diffusion is
# already joined on that layer, and holds every net to the limit without
# diode. The rule values stay in the kit's folder.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_RULES)/antenna.drc
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_RULES)'|" $< > $@.new
	@mv $@.new $@

check-antenna-strict: $(ANTENNA_DIR)/strict.drc
	@$(ANTENNA_PYTHON) scripts/antenna_strict.py --deck $< --out $(ANTENNA_DIR) \
	    --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) \
	    jrx_link=$(ANTENNA_LINK_GDS):jrx_link jrx_top=$(ANTENNA_TOP_GDS):jrx_top

# Must fail: a gate on 60 um of Metal2 whose driver joins only on Metal3,
# which the kit's own deck passes
check-antenna-strict-fault: $(ANTENNA_DIR)/strict.drc
	@$(ANTENNA_PYTHON) scripts/antenna_strict.py --write-fault $(ANTENNA_DIR)/fault/antenna_fault.gds
	@$(ANTENNA_PYTHON) scripts/antenna_strict.py --deck $< --out $(ANTENNA_DIR)/fault \
	    --timeout 600 fault=$(ANTENNA_DIR)/fault/antenna_fault.gds:antenna_fault
