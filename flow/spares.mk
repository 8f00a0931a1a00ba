# The release 1.1 ECO patch mapped onto the spare cell kinds alone, counted by kind and compared with the patch.

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CELL_LIBRARY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

SPARE_MAP_DIR := build/spares/$(VARIANT)/mapping
SPARE_MAP_FAILS := build/spares/$(VARIANT)/fails
SPARE_MAP_FRAGMENT ?= tests/spares/release_1_1_patch.v
SPARE_MAP_TOP := release_1_1_patch
SPARE_MAP_RTL := $(SPARE_MAP_DIR)/$(SPARE_MAP_TOP)_rtl.v
SPARE_MAP_NETLIST := $(SPARE_MAP_DIR)/$(SPARE_MAP_TOP).v
SPARE_MAP_LIB := $(SPARE_MAP_DIR)/spares.lib
SPARE_MAP_THREADS := 4
SPARE_MAP_SUFFIX := _ASAP7_75t_R
SPARE_MAP_KINDS := TIEHIx1 TIELOx1 NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx4f AND2x2
SPARE_MAP_FLOP := SDFHx1
SPARE_MAP_RESET_GATE := AND2x2

# slow corner, RVT
SPARE_MAP_LOGIC_LIBS := $(addprefix $(CELL_LIBRARY_DIR)/asap7sc7p5t_,INVBUF_RVT_SS_nldm_220122.lib.gz \
  SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz)
SPARE_MAP_LIBS := $(CELL_LIBRARY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SPARE_MAP_LOGIC_LIBS)

spare_map_count = $(PYTHON) flow/scripts/spare_count.py $(1) --kinds $(SPARE_MAP_KINDS) --suffix $(SPARE_MAP_SUFFIX) \
  --flop $(SPARE_MAP_FLOP) --reset-gate $(SPARE_MAP_RESET_GATE) --flop-report $(SPARE_MAP_DIR)/flops.txt \
  --output $(2)

.PHONY: spare-fragment spare-mapping spare-mapping-fails

# The patch's inputs are not rebuilt after release 1.1, so the fragment is kept under tests/ and this target
# is only for a new patch.
SPARE_MAP_ECO_DIR ?= $(ECO_DIR)
spare-fragment:
	$(PYTHON) flow/scripts/patch_fragment.py --netlist $(SPARE_MAP_ECO_DIR)/patched.v \
	  --patch $(SPARE_MAP_ECO_DIR)/patch.tcl --lib $(SPARE_MAP_LIBS) --module $(SPARE_MAP_TOP) \
	  --output $(SPARE_MAP_FRAGMENT) --source "the release 1.1 ECO's patched netlist and patch list"

spare-mapping:
	rm -rf $(SPARE_MAP_DIR)
	mkdir -p $(SPARE_MAP_DIR)/equivalence/in

# library and logic
	$(PYTHON) flow/scripts/liberty_subset.py $(SPARE_MAP_LOGIC_LIBS) \
	  --cells $(addsuffix $(SPARE_MAP_SUFFIX),$(SPARE_MAP_KINDS)) --name spares_RVT_SS --output $(SPARE_MAP_LIB)
	$(PYTHON) flow/scripts/cells_to_rtl.py $(SPARE_MAP_FRAGMENT) --lib $(SPARE_MAP_LIBS) \
	  --flops $(SPARE_MAP_DIR)/flops.txt --output $(SPARE_MAP_RTL)

# synthesis
	$(call synth_unit,$(SPARE_MAP_TOP),$(SPARE_MAP_LIB),$(SPARE_MAP_NETLIST),$(SPARE_MAP_RTL),$(SPARE_MAP_THREADS)) \
	  > $(SPARE_MAP_DIR)/synth.log 2>&1 || (tail -20 $(SPARE_MAP_DIR)/synth.log; exit 1)
	$(call spare_map_count,$(SPARE_MAP_NETLIST),$(SPARE_MAP_DIR)/mapping.txt)

# equivalence with the patch
	cp $(SPARE_MAP_FRAGMENT) $(SPARE_MAP_DIR)/equivalence/in/golden.v
	cp $(SPARE_MAP_NETLIST) $(SPARE_MAP_DIR)/equivalence/in/candidate.v
	( $(call logic_equiv,$(SPARE_MAP_DIR)/equivalence,$(SPARE_MAP_TOP),$(SPARE_MAP_LOGIC_LIBS)) ) \
	  || (tail -8 $(SPARE_MAP_DIR)/equivalence/run.log; exit 1)
	tail -n 5 $(SPARE_MAP_DIR)/equivalence/run.log

# Each check must fail on a bad input: a flop in the patch, a cell outside the spare kinds, a netlist cut short
# and a mapped netlist with one gate changed.
spare-mapping-fails: spare-mapping
	rm -rf $(SPARE_MAP_FAILS)
	mkdir -p $(SPARE_MAP_FAILS)/equivalence/in

# flop in the patch
	sed 's/INVx1\(_\S*\) \(eco_cell_1\) (.A(\([^)]*\)), .Y(\([^)]*\)))/DFFHQNx1\1 \2 (.CLK(\3), .D(\3), .QN(\4))/' \
	  $(SPARE_MAP_FRAGMENT) > $(SPARE_MAP_FAILS)/flop.v
	grep -q DFFHQNx1 $(SPARE_MAP_FAILS)/flop.v
	! $(PYTHON) flow/scripts/cells_to_rtl.py $(SPARE_MAP_FAILS)/flop.v --lib $(SPARE_MAP_LIBS) \
	  --flops $(SPARE_MAP_FAILS)/flops.txt --output $(SPARE_MAP_FAILS)/flop_rtl.v > $(SPARE_MAP_FAILS)/flop.log 2>&1
	grep "cells_to_rtl: 1 state-holding cells" $(SPARE_MAP_FAILS)/flop.log

# cells outside the spare kinds
	! $(call spare_map_count,$(SPARE_MAP_FRAGMENT),$(SPARE_MAP_FAILS)/foreign.txt) > $(SPARE_MAP_FAILS)/foreign.log 2>&1
	grep "spare_count: cells outside the spare kinds" $(SPARE_MAP_FAILS)/foreign.log

# netlist cut short
	head -n 30 $(SPARE_MAP_NETLIST) > $(SPARE_MAP_FAILS)/cut.v
	! $(call spare_map_count,$(SPARE_MAP_FAILS)/cut.v,$(SPARE_MAP_FAILS)/cut.txt) > $(SPARE_MAP_FAILS)/cut.log 2>&1
	grep "spare_count: no cells found" $(SPARE_MAP_FAILS)/cut.log

# one gate changed
	cp $(SPARE_MAP_FRAGMENT) $(SPARE_MAP_FAILS)/equivalence/in/golden.v
	sed '0,/NAND2x1$(SPARE_MAP_SUFFIX)/s//NOR2x1$(SPARE_MAP_SUFFIX)/' $(SPARE_MAP_NETLIST) \
	  > $(SPARE_MAP_FAILS)/equivalence/in/candidate.v
	! cmp -s $(SPARE_MAP_NETLIST) $(SPARE_MAP_FAILS)/equivalence/in/candidate.v
	( $(call logic_equiv,$(SPARE_MAP_FAILS)/equivalence,$(SPARE_MAP_TOP),$(SPARE_MAP_LOGIC_LIBS)) ); status=$$?; \
	  test $$status -eq 1 || { echo "spares: a changed gate gave exit $$status, not 1"; exit 1; }
	@echo "spares: every bad input was refused"
