# ============================================================================
# metal.mk : release 1.5, metal-only patch of the layout of release 1.4
# ============================================================================

# The base layers are those of release 1.4, built again from that release's
# own sources. An empty BASE_COMMIT builds every stage from this checkout.
BASE_COMMIT ?= b130039

ifneq ($(BASE_COMMIT),)

.SECONDEXPANSION:

BASE_DIR     := $(patsubst %/,%,$(dir $(BUILD)))/base
BASE_SOURCE  := $(BASE_DIR)/source
BASE_BUILD   := $(BASE_DIR)/build/$(DESIGN)
BASE_FINAL   := $(BASE_BUILD)/final/$(DESIGN)
BASE_DIGEST  := signoff/base_def.sha256
BASE_THREADS := 8
METAL_DIR    := $(BUILD)/metal
ECO_PATCH    := flow/eco_patch.txt
ECO_REPORTS  := $(METAL_DIR)
WIRING_START := $(BASE_FINAL).def

# Leaf nets and the clock pins that the patch joins to them, for the clock
# report
CLOCK_WATCH  := $(shell awk '$$1 == "connect" && $$3 == "CLK" { print $$4, $$2 "/CLK" }' $(ECO_PATCH))

.PHONY: base base-check

# ---------------------------------------------------------------- base sources
# The sources are exported again only when the commit changes. The export
# gets its own build folder, which its Makefile finds as build/. A shallow
# checkout fetches the history that holds the commit.
$(BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@ && [ -f $(BASE_SOURCE)/Makefile ]; then rm $@.new; else \
	  git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || git fetch --quiet --unshallow 2>/dev/null || true; \
	  git cat-file -e $(BASE_COMMIT)^{commit} || { echo "base: commit $(BASE_COMMIT) is not in this repository"; exit 1; }; \
	  rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE) $(BASE_DIR)/build && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE) && ln -s ../build $(BASE_SOURCE)/build && \
	  mv $@.new $@ && echo "base: sources of $(BASE_COMMIT) exported"; fi

# ---------------------------------------------------------------- base layout
# The layout repeats exactly at a fixed thread count, so the base is built
# with the count of its signing run. Nothing of this checkout's command line
# or stage settings reaches that build.
$(BASE_FINAL).odb $(BASE_FINAL).def $(BASE_FINAL).gds &: $(BASE_DIR)/commit.txt
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp TERM=dumb PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(if $(PYTHON_EXE),PYTHON_EXE=$(PYTHON_EXE)) \
	  $(MAKE) -C $(BASE_SOURCE) gds THREADS=$(BASE_THREADS) > $(BASE_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BASE_DIR)/build.log; exit 1; }
	@touch $(BASE_FINAL).odb $(BASE_FINAL).def $(BASE_FINAL).gds

base: $(BASE_FINAL).gds

# The final DEF of the base must equal that of the signing run of release
# 1.4, byte for byte.
base-check: $(BASE_FINAL).def
	@expected=$$(awk '!/^#/ { print $$1 }' $(BASE_DIGEST)); \
	actual=$$(sha256sum $(BASE_FINAL).def | cut -d ' ' -f 1); \
	if [ -z "$$expected" ]; then echo "base-check: no digest in $(BASE_DIGEST)"; exit 1; fi; \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "base-check: final DEF of the base $$actual, release 1.4 $$expected"; exit 1; fi; \
	echo "base-check: final DEF of the base equals that of release 1.4 ($$actual)"

# ---------------------------------------------------------------- patch
METAL_PATCH_INPUTS = $(BASE_FINAL).odb $(ECO_PATCH) flow/common.tcl flow/settings.tcl flow/metal_patch.tcl \
                     $(CELL_LIB) $(SRAM_LIB)

$(METAL_DIR)/patch.sha256: FORCE $$(BASE_FINAL).odb $$(SRAM_LIB)
	$(call write_stamp,$(METAL_PATCH_INPUTS))

$(METAL_DIR)/patched.def: export STAGE_DIR = $(METAL_DIR)
$(METAL_DIR)/patched.def: export INPUT_DB = $(BASE_FINAL).odb
$(METAL_DIR)/patched.def: export ECO_PATCH := $(ECO_PATCH)
$(METAL_DIR)/patched.def: $(METAL_DIR)/patch.sha256
	$(call layout,flow/metal_patch.tcl,$(METAL_DIR)/patch.log)

# ---------------------------------------------------------------- route of the patched nets
METAL_ROUTE_INPUTS = $(METAL_DIR)/patched.def flow/common.tcl flow/settings.tcl flow/metal_route.tcl \
                     $(ROUTE_CELL_LEF) $(SRAM_LEF)

$(METAL_DIR)/route.sha256: FORCE $$(METAL_DIR)/patched.def $$(ROUTE_CELL_LEF) $$(SRAM_LEF)
	$(call write_stamp,$(METAL_ROUTE_INPUTS))

$(METAL_DIR)/routed.def: export STAGE_DIR = $(METAL_DIR)
$(METAL_DIR)/routed.def: export PATCHED_DEF = $(METAL_DIR)/patched.def
$(METAL_DIR)/routed.def: export TOUCHED_NETS = $(METAL_DIR)/touched_nets.txt
$(METAL_DIR)/routed.def: $(METAL_DIR)/route.sha256
	$(call layout,flow/metal_route.tcl,$(METAL_DIR)/route.log)

$(METAL_DIR)/spliced.def: $(METAL_DIR)/routed.def scripts/splice_def.py
	$(PYTHON) scripts/splice_def.py --patched $(METAL_DIR)/patched.def --routed $< \
	  --touched $(METAL_DIR)/touched_nets.txt --out $@

# ---------------------------------------------------------------- final layout
METAL_FINISH_INPUTS = $(METAL_DIR)/spliced.def $(METAL_DIR)/route_markers.txt flow/common.tcl flow/settings.tcl flow/corners.tcl \
                      flow/metal_finish.tcl $(SDC_AIS) $(RC_RULES) $(CUT_LEF)

$(BUILD)/final/inputs.sha256: FORCE $$(METAL_DIR)/spliced.def
	$(call write_stamp,$(METAL_FINISH_INPUTS))

METAL_FINAL := $(BUILD)/final/$(DESIGN).odb

$(METAL_FINAL): export STAGE_DIR = $(METAL_DIR)
$(METAL_FINAL): export FINAL_DIR = $(BUILD)/final
$(METAL_FINAL): export SPLICED_DEF = $(METAL_DIR)/spliced.def
$(METAL_FINAL): export PATCH_CELLS = $(METAL_DIR)/patch_cells.txt
$(METAL_FINAL): export ROUTE_MARKERS = $(METAL_DIR)/route_markers.txt
$(METAL_FINAL): export SDC_FILE = $(SDC_AIS)
$(METAL_FINAL): $(BUILD)/final/inputs.sha256
	$(call layout,flow/metal_finish.tcl,$(METAL_DIR)/eco.log)

# ---------------------------------------------------------------- new paths
# The worst setup and hold path into each register of the patch, in every
# mode at ss, tt and ff, read with the parasitics that the sign-off command
# extracted from the final layout (the last whole run into its default
# folder). A report for the record, and no check.
PATCH_PATHS_DIR    := $(METAL_DIR)/paths
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
PATCH_MODES        := ais vde shift
PATCH_CORNERS      := ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95

# $(call patch_paths_rule,MODE,CORNER,CORNER_NAME)
define patch_paths_rule
$(PATCH_PATHS_DIR)/$(1)_$(2).tsv: $(BUILD)/final/$(DESIGN).def $(SIGNOFF_PARASITICS)/$(3).spef \
                                  $(METAL_DIR)/patch_cells.txt constraints/$(1).sdc scripts/patch_paths.tcl
	@mkdir -p $(PATCH_PATHS_DIR)
	MODE=$(1) CORNER=$(2) CELL_LIB=$$(dir $$(CELL_LIB))sky130_fd_sc_hd__$(3).lib \
	  SPEF=$(SIGNOFF_PARASITICS)/$(3).spef DEF_FILE=$(BUILD)/final/$(DESIGN).def \
	  PATCH_CELLS=$(METAL_DIR)/patch_cells.txt SDC=constraints/$(1).sdc OUT_FILE=$$@.new REPORT_FILE=$(PATCH_PATHS_DIR)/$(1)_$(2).rpt \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/patch_paths.tcl > $(PATCH_PATHS_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(PATCH_PATHS_DIR)/$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
endef

$(foreach mode,$(PATCH_MODES),$(foreach pair,$(PATCH_CORNERS),\
  $(eval $(call patch_paths_rule,$(mode),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

PATCH_PATHS_FILES := $(foreach mode,$(PATCH_MODES),$(foreach pair,$(PATCH_CORNERS),\
                       $(PATCH_PATHS_DIR)/$(mode)_$(word 1,$(subst :, ,$(pair))).tsv))

.PHONY: patch-paths

patch-paths: $(PATCH_PATHS_FILES)
	@printf 'mode\tcorner\tendpoint\tdelay\tslack_ns\tstartpoint\n' > $(PATCH_PATHS_DIR)/paths.tsv
	@cat $^ >> $(PATCH_PATHS_DIR)/paths.tsv
	@awk -F '\t' 'NR > 1 && $$5 != "none" { key = $$1 " " $$2 " " ($$4 == "max" ? "setup" : "hold"); \
	    if (!(key in worst) || $$5 < worst[key]) { worst[key] = $$5; at[key] = $$3 } } \
	  END { for (key in worst) printf "%-18s %8.4f ns  %s\n", key, worst[key], at[key] }' \
	  $(PATCH_PATHS_DIR)/paths.tsv | sort

# ---------------------------------------------------------------- record tables
# The patch's cells with their places, the spare cells left by kind and the
# touched nets' wire by layer, for the record
.PHONY: patch-record

patch-record: $(METAL_DIR)/record.rst

$(METAL_DIR)/record.rst: $(BASE_FINAL).def $(BUILD)/final/$(DESIGN).def $(ECO_PATCH) $(METAL_DIR)/touched_nets.txt \
                         scripts/patch_record.py scripts/check_wiring.py
	$(PYTHON) scripts/patch_record.py --start $(BASE_FINAL).def --final $(BUILD)/final/$(DESIGN).def \
	  --patch $(ECO_PATCH) --touched $(METAL_DIR)/touched_nets.txt --out $@

# ---------------------------------------------------------------- picture
# The region around clusters 26, 29 and 32 in release 1.4 (left) and after
# the patch (right), with the touched nets highlighted
PATCH_PICTURE ?= runs/$(DESIGN)_patch.png
PATCH_AREA    ?= 930 1140 1350 1350

# $(call patch_picture,DEF,IMAGE)
patch_picture = QT_QPA_PLATFORM=offscreen DEF_FILE=$(1) TOUCHED_NETS=$(METAL_DIR)/touched_nets.txt \
  PICTURE_AREA="$(PATCH_AREA)" IMAGE_FILE=$(2) \
  $(OPENROAD) -gui -no_splash scripts/patch_picture.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

.PHONY: patch-picture

patch-picture: $(PATCH_PICTURE)

$(PATCH_PICTURE): $(METAL_FINAL) $(BASE_FINAL).def scripts/patch_picture.tcl scripts/side_by_side.py
	@mkdir -p $(@D)
	$(call patch_picture,$(BASE_FINAL).def,$(METAL_DIR)/picture_base.png)
	$(call patch_picture,$(BUILD)/final/$(DESIGN).def,$(METAL_DIR)/picture_final.png)
	$(KIT_PYTHON) scripts/side_by_side.py --left $(METAL_DIR)/picture_base.png \
	  --right $(METAL_DIR)/picture_final.png --out $@

endif
