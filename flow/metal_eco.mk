# Metal-only ECO recipes that the engine's and the slice's stages share (format of a change list in
# eco/README.rst). A stage works in a folder of its own, on a read-only copy of the routed start, which the
# sign-off's [frozen] section names.

# Copy of the start: $(1) the make variable that names the start's folder, $(2) the ECO's folder
define metal_eco_start
@test -n "$($(1))" || (echo "metal-only ECO: set $(1) to the routed start of the ECO"; exit 1)
@mkdir -p $(2)/start
@chmod -f u+w $(2)/start/* || true
cp $($(1))/final.odb $($(1))/final.def $($(1))/synth.v $(2)/start/
@chmod a-w $(2)/start/*
endef

# The change list applied: $(1) the level's environment, $(2) the ECO's folder, $(3) the change list, $(4) the
# level's corner setup, $(5) the name of the stage that the level's final stage reads
define metal_eco_stage
@echo "metal-only ECO $(3), log in $(2)/metal_eco.log"
@$(1) BLOCK_DIR=$(2) METAL_ECO_START=$(2)/start/final.odb METAL_ECO_CHANGES=$(3) METAL_ECO_CORNERS=$(4) \
  METAL_ECO_STAGE=$(5) $(pnr_run) flow/metal_eco.tcl > $(2)/metal_eco.log 2>&1 \
  || (tail -20 $(2)/metal_eco.log; exit 1)
@! $(pnr_unmatched) $(2)/metal_eco.log
@grep -h "^metal_eco:" $(2)/metal_eco.log
endef

# The [frozen] section from the start and the final DEF, against the committed one: $(1) the ECO's folder,
# $(2) the committed section, $(3) the make target. The sign-off reads the committed section, so a change of
# layers or kept items must be committed to pass. The section is no prerequisite where it is missing, so that a
# new list's stage still writes its first one.
define metal_eco_frozen
@$(PYTHON) flow/frozen_toml.py --start-def $(1)/start/final.def --final-def $(1)/final.def \
  --tech-lef $(KIT_TECH_LEF) --nets $(1)/reports/metal_eco_nets.txt --changes $(1)/reports/metal_eco_changes.txt \
  --start '$(patsubst $(BUILD)/%,$$build/%,$(1)/start/final.def)' --target $(3) $(1)/frozen.toml
@test -f $(2) || (echo "no committed section $(2): check the list against its start, then commit $(1)/frozen.toml"; exit 1)
@diff -u $(2) $(1)/frozen.toml || (echo "$(1)/frozen.toml differs from $(2)"; exit 1)
@touch $(1)/frozen.ok
endef

# The RTL of the change for the sign-off's rtl check, the patches applied to a copy: $(1) the design file list,
# $(2) the ECO's folder, $(3) the RTL files, $(4) the patches
define metal_eco_rtl
@rm -rf $(2)/rtl
@mkdir -p $(2)/rtl
@cp $(3) $(2)/rtl/
@for patch in $(4); do patch -s -d $(2) -p1 < $$patch || exit 1; done
@$(PYTHON) -c "import json; design = json.load(open('$(1)')); \
  design['files'] = [name.replace('rtl/', '$(2)/rtl/', 1) for name in design['files']]; \
  json.dump(design, open('$(2)/$(notdir $(1))', 'w'), indent=2)"
@echo "RTL of the metal-only ECO in $(2)/rtl"
endef
