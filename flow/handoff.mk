SIGNOFF_OUT ?= build/signoff
HANDOFF_OUT ?= build/handoff
HANDOFF_CONFIGS ?= signoff
HANDOFF_PIN_TABLE ?= scripts/pin_table.py
HANDOFF_TIMER ?= $(FLAT_TIMER)
HANDOFF_READER ?= sta -no_init -no_splash -exit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SCRIPTS := $(addprefix scripts/,handoff.py handoff_sdc.tcl handoff_readback.tcl handoff_liberty.tcl)

# $(call handoff_inputs,level,flow folder,sign-off folder)
handoff_inputs = $(addprefix $(2)/,final.gds final.def final.v views/$(1).lef $(foreach corner,slow typical fast,views/$(1)_$(corner).lib)) \
    $(3)/report.json $(foreach corner,SS TT FF,$(3)/parasitics/$(corner).spef \
    $(foreach mode,func shift,$(3)/timing/$(mode)/$(corner)/setup.rpt $(3)/timing/$(mode)/$(corner)/hold.rpt))

# one package a revision and level (an extra file may take a name of its own, SOURCE=NAME), rebuilt when the content of an input changes; the flow and sign-off are not rerun
# $(call handoff_rules,revision,level,flow folder,sign-off configuration,views of the blocks inside,extra files)
define handoff_rules
$(HANDOFF_OUT)/work/$(1)/$(2).sum: FORCE
	$$(call refresh_sum,$(call handoff_inputs,$(2),$(3),$(SIGNOFF_OUT)/$(4)) $(HANDOFF_CONFIGS)/$(4).toml \
	    $(FLOW_DIR)/sdc/$(2).sdc $(5) $(foreach file,$(6),$(firstword $(subst =, ,$(file)))) $(HANDOFF_SCRIPTS) \
	    $(HANDOFF_PIN_TABLE))

$(HANDOFF_OUT)/$(1)/$(2)/README.txt: $(HANDOFF_OUT)/work/$(1)/$(2).sum
	@echo hand-off $(1) of $(2)
	@$(KLAYOUT_PYTHON) scripts/handoff.py --revision $(1) --level $(2) --config $(HANDOFF_CONFIGS)/$(4).toml \
	    --flow $(3) --signoff $(SIGNOFF_OUT)/$(4) --out $$(@D) --work $(HANDOFF_OUT)/work/$(1)/$(2) \
	    --platform $(PLATFORM_DIR) --timer "$(HANDOFF_TIMER)" --reader "$(HANDOFF_READER)" \
	    --pin-table "$(PYTHON) $(HANDOFF_PIN_TABLE)" $(foreach file,$(6),--extra $(file))
	@cat $$@
endef

POL_VIEW_FILES = $(addprefix $(POL)/views/,ulc_pol.lef ulc_pol_slow.lib ulc_pol_typical.lib ulc_pol_fast.lib)
$(eval $(call handoff_rules,reva,ulc_pol,$(POL),ulc_pol,,))
$(eval $(call handoff_rules,reva,ulc_top,$(TOP),ulc_top,$(POL_VIEW_FILES),))

# rev B from the ECO rounds, with the round scripts in the package
REVB_POL_VIEW_FILES = $(addprefix $(REVB_POL)/views/,ulc_pol.lef ulc_pol_slow.lib ulc_pol_typical.lib ulc_pol_fast.lib)
ECO_FILES_ulc_pol = eco/ulc_pol_round1.tcl eco/round.tcl eco/paths.tcl eco/eco.mk
ECO_FILES_ulc_top = eco/ulc_top_round1.tcl eco/round.tcl eco/paths.tcl eco/eco.mk
$(eval $(call handoff_rules,revb,ulc_pol,$(REVB_POL),ulc_pol_revb,,$(ECO_FILES_ulc_pol)))
$(eval $(call handoff_rules,revb,ulc_top,$(REVB_TOP),ulc_top_revb,$(REVB_POL_VIEW_FILES),$(ECO_FILES_ulc_top)))

# rev C from the clock-gate ECO, with the patch and the ECO scripts in the package
REVC_POL_VIEW_FILES = $(addprefix $(REVC_POL)/views/,ulc_pol.lef ulc_pol_slow.lib ulc_pol_typical.lib ulc_pol_fast.lib)
REVC_ECO_FILES = eco/revc_sram_clock_gate.patch eco/revc_gates.tcl eco/revc_timing.tcl eco/revc_arrivals.py eco/revc.mk
$(eval $(call handoff_rules,revc,ulc_pol,$(REVC_POL),ulc_pol_revc,,eco/ulc_pol_revc.tcl $(REVC_ECO_FILES)))
$(eval $(call handoff_rules,revc,ulc_top,$(REVC_TOP),ulc_top_revc,$(REVC_POL_VIEW_FILES),eco/ulc_top_revc.tcl $(REVC_ECO_FILES)))

# rev D from the spare-cell stage, with each level's spare-cell table and the stage's scripts in the package
REVD_POL_VIEW_FILES = $(addprefix $(REVD_POL)/views/,ulc_pol.lef ulc_pol_slow.lib ulc_pol_typical.lib ulc_pol_fast.lib)
REVD_ECO_FILES = eco/revd_spares.tcl eco/revd_wires.tcl eco/revd_timing.tcl eco/revd_arrivals.py eco/revd.mk
$(eval $(call handoff_rules,revd,ulc_pol,$(REVD_POL),ulc_pol_revd,,$(REVD_POL)/reports/spare_cells.tsv=spare_cells.tsv eco/ulc_pol_revd.tcl $(REVD_ECO_FILES)))
$(eval $(call handoff_rules,revd,ulc_top,$(REVD_TOP),ulc_top_revd,$(REVD_POL_VIEW_FILES),$(REVD_TOP)/reports/spare_cells.tsv=spare_cells.tsv eco/ulc_top_revd.tcl $(REVD_ECO_FILES)))

# rev E from the metal-only stage, with the patches, the stage's scripts, the spare-cell table with the spares in use
# and the nets they drive, the gates of REV, the list of changed masks, the wire added and removed by layer and the
# tapped nets' load and slack
REVE_POL_VIEW_FILES = $(addprefix $(REVE_POL)/views/,ulc_pol.lef ulc_pol_slow.lib ulc_pol_typical.lib ulc_pol_fast.lib)
REVE_ECO_FILES = eco/reve_rev_register.patch eco/reve_bench.patch eco/revc_sram_clock_gate.patch eco/reve_rewire.tcl \
    eco/reve_wires.tcl eco/revd_wires.tcl eco/revd_timing.tcl eco/revd_arrivals.py eco/reve.mk
reve_reports = $(1)/reports/spare_cells.tsv=spare_cells.tsv $(1)/reports/rev_gates.txt=rev_gates.tsv $(1)/reports/masks.txt=masks.txt \
    $(1)/reports/changed_nets.txt=changed_nets.tsv $(1)/reports/wire_by_layer.txt=wire_by_layer.tsv \
    $(1)/reports/tapped_nets.txt=tapped_nets.tsv
$(eval $(call handoff_rules,reve,ulc_pol,$(REVE_POL),ulc_pol_reve,,$(call reve_reports,$(REVE_POL)) eco/ulc_pol_reve.tcl $(REVE_ECO_FILES)))
$(eval $(call handoff_rules,reve,ulc_top,$(REVE_TOP),ulc_top_reve,$(REVE_POL_VIEW_FILES),$(call reve_reports,$(REVE_TOP)) eco/ulc_top_reve.tcl $(REVE_ECO_FILES)))

.PHONY: handoff-reva handoff-revb handoff-revc handoff-revd handoff-reve handoff
handoff-reva: $(HANDOFF_OUT)/reva/ulc_pol/README.txt $(HANDOFF_OUT)/reva/ulc_top/README.txt
handoff-revb: $(HANDOFF_OUT)/revb/ulc_pol/README.txt $(HANDOFF_OUT)/revb/ulc_top/README.txt
handoff-revc: $(HANDOFF_OUT)/revc/ulc_pol/README.txt $(HANDOFF_OUT)/revc/ulc_top/README.txt
handoff-revd: $(HANDOFF_OUT)/revd/ulc_pol/README.txt $(HANDOFF_OUT)/revd/ulc_top/README.txt
handoff-reve: $(HANDOFF_OUT)/reve/ulc_pol/README.txt $(HANDOFF_OUT)/reve/ulc_top/README.txt
handoff: handoff-reva handoff-revb handoff-revc handoff-revd handoff-reve

# the builder on bad inputs, against the results of make signoff
.PHONY: handoff-rejects-bad
handoff-rejects-bad:
	HANDOFF_TIMER="$(HANDOFF_TIMER)" HANDOFF_READER="$(HANDOFF_READER)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) tests/test_handoff.sh
