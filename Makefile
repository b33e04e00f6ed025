include flow/config.mk

OUT := build/pd
LOGS := $(OUT)/logs
OPENROAD := openroad -exit -no_init
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all synth floorplan pdn place cts route eco final early check-floorplan place-paths check-flavours check-macro-clocks forced-edges gated-share reset-ack random-start picture clock-report scan-shift four-state signoff clean FORCE
all: place

# STAGE STAMPS
# A stage runs again only when the hash of its inputs changes, because build/ may
# be restored with new timestamps. Each stamp holds that hash, and the next stage
# hashes the stamp among its own inputs.
define stage
@mkdir -p $(LOGS) $(OUT)/reports; \
hash=$$(cat $(2) | sha256sum | cut -c1-16); \
if [ "$$hash" = "$$(cat $@ 2>/dev/null)" ] && [ -s $(3) ]; then \
  echo "$(notdir $(3)) is up to date"; \
else \
  echo "building $(notdir $(3))"; \
  rm -f $@; \
  $(1) > $(LOGS)/$(basename $(notdir $@)).log 2>&1 || { tail -20 $(LOGS)/$(basename $(notdir $@)).log; exit 1; }; \
  echo $$hash > $@; \
fi
endef

# LIBERTY
# abc reads no gzip, so the kit's views are unpacked outside the repository.
$(OUT)/lib/unpacked:
	@mkdir -p $(OUT)/lib
	@for corner in SS FF; do for vt in R L SL; do \
	  cp $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib $(OUT)/lib/; \
	  for view in INVBUF_$${vt}VT_$${corner}_nldm_220122 SIMPLE_$${vt}VT_$${corner}_nldm_211120 \
	              AO_$${vt}VT_$${corner}_nldm_211120 OA_$${vt}VT_$${corner}_nldm_211120; do \
	    gunzip -c $(PLATFORM_LIBS)/asap7sc7p5t_$$view.lib.gz > $(OUT)/lib/asap7sc7p5t_$$view.lib; \
	  done; done; done
	@touch $@

# STAGES
# Synthesis reads only the top, the sources and the defines from design.json, so the
# bench's entries there do not start the flow again.
synth: $(OUT)/synth.stamp
$(OUT)/synth.stamp: FORCE $(OUT)/lib/unpacked
	@python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines")}, sort_keys=True))' > $(OUT)/synth_inputs.json
	$(call stage,yosys -c flow/synth.tcl,$(OUT)/synth_inputs.json $(RTL) flow/config.mk flow/synth.tcl flow/platform.tcl,$(OUT)/synth.v)

floorplan: $(OUT)/floorplan.stamp
$(OUT)/floorplan.stamp: $(OUT)/synth.stamp FORCE
	$(call stage,$(OPENROAD) flow/floorplan.tcl,$< flow/floorplan.tcl flow/platform.tcl,$(OUT)/floorplan.odb)

pdn: $(OUT)/pdn.stamp
$(OUT)/pdn.stamp: $(OUT)/floorplan.stamp FORCE
	$(call stage,$(OPENROAD) flow/pdn.tcl,$< flow/pdn.tcl flow/platform.tcl,$(OUT)/pdn.odb)

place: $(OUT)/place.stamp
$(OUT)/place.stamp: $(OUT)/pdn.stamp FORCE
	$(call stage,$(OPENROAD) flow/place.tcl,$< flow/place.tcl flow/scan_chains.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/place.odb)

cts: $(OUT)/cts.stamp
$(OUT)/cts_split.stamp: $(OUT)/place.stamp FORCE
	$(call stage,$(OPENROAD) flow/cts_split.tcl,$< flow/cts_split.tcl flow/cts_gates.tcl flow/typical_libs.tcl flow/platform.tcl,$(OUT)/cts_split.odb)

$(OUT)/cts_tree.stamp: $(OUT)/cts_split.stamp FORCE
	$(call stage,$(OPENROAD) flow/cts.tcl,$< flow/cts.tcl flow/cts_common.tcl flow/cts_gates.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/cts_tree.odb)

$(OUT)/cts_slow.stamp: $(OUT)/cts_tree.stamp FORCE
	$(call stage,$(OPENROAD) flow/cts_taps.tcl,$< flow/cts_taps.tcl flow/cts_common.tcl flow/cts_gates.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/cts_slow.odb)

$(OUT)/cts.stamp: $(OUT)/cts_slow.stamp FORCE
	$(call stage,$(OPENROAD) flow/hold.tcl,$< flow/hold.tcl flow/eco_common.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/cts.odb)

route: $(OUT)/route.stamp
$(OUT)/route.stamp: $(OUT)/cts.stamp FORCE
	$(call stage,$(OPENROAD) flow/route.tcl,$< flow/route.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/route.odb)

eco: $(OUT)/eco_skew.stamp
$(OUT)/eco_clock.stamp: $(OUT)/route.stamp FORCE
	$(call stage,flow/eco.sh clock,$< flow/eco.sh flow/eco_spef.tcl flow/eco_common.tcl flow/timing_report.tcl flow/eco_clock.tcl flow/eco_route.sh flow/eco_route.tcl flow/platform.tcl constraints/func.sdc constraints/shift.sdc,$(OUT)/eco_clock.odb)

$(OUT)/eco_setup.stamp: $(OUT)/eco_clock.stamp FORCE
	$(call stage,flow/eco.sh setup,$< flow/eco.sh flow/eco_spef.tcl flow/eco_common.tcl flow/eco_setup.tcl flow/eco_route.sh flow/eco_route.tcl flow/platform.tcl constraints/func.sdc constraints/shift.sdc,$(OUT)/eco_setup.odb)

$(OUT)/eco.stamp: $(OUT)/eco_setup.stamp FORCE
	$(call stage,flow/eco.sh hold,$< flow/eco.sh flow/eco_spef.tcl flow/eco_common.tcl flow/eco_hold.tcl flow/eco_route.sh flow/eco_route.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/eco.odb)

$(OUT)/eco_trim.stamp: $(OUT)/eco.stamp FORCE
	$(call stage,flow/eco_trim.sh,$< flow/eco_trim.sh flow/eco_spef.tcl flow/eco_common.tcl flow/eco_trim.tcl flow/eco_route.sh flow/eco_route.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/eco_trim.odb)

$(OUT)/eco_slew.stamp: $(OUT)/eco_trim.stamp FORCE
	$(call stage,flow/eco_slew.sh,$< flow/eco_slew.sh flow/eco_spef.tcl flow/eco_common.tcl flow/eco_slew.tcl flow/typical_libs.tcl flow/eco_route.sh flow/eco_route.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/eco_slew.odb)

$(OUT)/eco_slew_hold.stamp: $(OUT)/eco_slew.stamp FORCE
	$(call stage,flow/eco_slew_hold.sh,$< flow/eco_slew_hold.sh flow/eco_spef.tcl flow/eco_common.tcl flow/eco_slew_hold.tcl flow/eco_route.sh flow/eco_route.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/eco_slew_hold.odb)

$(OUT)/eco_skew.stamp: $(OUT)/eco_slew_hold.stamp FORCE
	$(call stage,flow/eco_skew.sh,$< flow/eco_skew.sh flow/eco_spef.tcl flow/eco_common.tcl flow/eco_clock.tcl flow/eco_skew_hold.tcl flow/eco_route.sh flow/eco_route.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/eco_skew.odb)

final: $(OUT)/views_FF.stamp
$(OUT)/final.stamp: $(OUT)/eco_skew.stamp FORCE
	$(call stage,$(OPENROAD) flow/final.tcl,$< flow/final.tcl flow/platform.tcl constraints/func.sdc,$(OUT)/final.gds)

# Each corner also gets the slack of both modes, as sign-off times them, for the ECO's record.
final_timing = for mode in func shift; do \
  REPORT_DB=$(OUT)/final.odb REPORT_SPEF=$(OUT)/final_$(1).spef REPORT_CORNER=$(1) REPORT_MODE=$$mode \
  REPORT_FILE=$(OUT)/reports/timing_final_$${mode}_$(1).txt $(OPENROAD) flow/timing_report.tcl || exit 1; done

$(OUT)/views_SS.stamp: $(OUT)/final.stamp FORCE
	$(call stage,(VIEW_CORNER=SS $(OPENROAD) flow/views.tcl && $(call final_timing,SS)),$< flow/views.tcl flow/timing_report.tcl flow/eco_common.tcl constraints/func.sdc constraints/shift.sdc,$(OUT)/fsr_SS.lib)

$(OUT)/views_FF.stamp: $(OUT)/views_SS.stamp FORCE
	$(call stage,(VIEW_CORNER=FF $(OPENROAD) flow/views.tcl && $(call final_timing,FF)),$< flow/views.tcl flow/timing_report.tcl flow/eco_common.tcl constraints/func.sdc constraints/shift.sdc,$(OUT)/fsr_FF.lib)

# CHECKS
early: place
	signoff run signoff/fsr.toml --early $(OUT)/place.odb --out $(OUT)/early

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

place-paths: place
	$(OPENROAD) scripts/place_paths.tcl

check-flavours: final
	$(OPENROAD) scripts/check_flavours.tcl

clock-report: final
	CLOCK_CORNER=SS $(OPENROAD) scripts/clock_report.tcl
	CLOCK_CORNER=FF $(OPENROAD) scripts/clock_report.tcl
	CLOCK_CORNER=TT $(OPENROAD) scripts/clock_report.tcl

scan-shift: final
	python3 scripts/scan_shift.py $(OUT)/final.v

check-macro-clocks: final
	$(OPENROAD) scripts/check_macro_clocks.tcl

forced-edges: final
	$(OPENROAD) scripts/forced_edges.tcl

gated-share:
	yosys -c scripts/gated_share.tcl

reset-ack:
	python3 scripts/reset_ack.py

random-start:
	python3 scripts/random_start.py

four-state:
	python3 scripts/four_state.py

# Every check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
signoff: final
	status=0; \
	signoff run signoff/fsr.toml $(SIGNOFF_ARGS) --out build/signoff/fsr || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) check-macro-clocks || status=1; \
	$(MAKE) forced-edges || status=1; \
	$(MAKE) gated-share || status=1; \
	$(MAKE) reset-ack || status=1; \
	$(MAKE) random-start || status=1; \
	$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(OPENROAD) scripts/check_flavours.tcl || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Every view is taken from the final database and the views written from it. The SDC
# of each mode is written by the timer on the final wires, then read back against the
# hand-off netlist by OpenSTA alone, which fails on any name that matches nothing.
HANDOFF := build/handoff
HANDOFF_MODES := func shift
STA := sta -exit -no_init -no_splash

.PHONY: handoff
handoff: final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(LOGS)
	cp $(OUT)/final.odb $(HANDOFF)/fsr.odb
	cp $(OUT)/final.gds $(HANDOFF)/fsr.gds
	cp $(OUT)/fsr.lef $(OUT)/fsr_SS.lib $(OUT)/fsr_FF.lib $(HANDOFF)/
	cp $(OUT)/final.v $(HANDOFF)/fsr.v
	cp $(OUT)/final_SS.spef $(HANDOFF)/fsr_SS.spef
	cp $(OUT)/final_FF.spef $(HANDOFF)/fsr_FF.spef
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DB=$(OUT)/final.odb HANDOFF_SPEF=$(OUT)/final_SS.spef HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(LOGS)/handoff_sdc_$$mode.log; exit 1; }; \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode \
	    $(STA) flow/handoff_check.tcl > $(LOGS)/handoff_check_$$mode.log 2>&1 || { tail -20 $(LOGS)/handoff_check_$$mode.log; exit 1; }; \
	  tail -1 $(LOGS)/handoff_check_$$mode.log; \
	done

# LAYOUT PICTURE
# doc/layout_final.png is committed, so reviewers see the final layout by unit.
picture: final
	ODB_FILE=$(OUT)/final.odb BOX_FILE=$(OUT)/boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_image.py -rd box_file=$(OUT)/boxes.txt -rd png_file=doc/layout_final.png
	klayout -zz -r scripts/gds_image.py -rd gds_file=$(OUT)/final.gds -rd png_file=doc/layout_routed.png

clean:
	rm -rf $(OUT)

FORCE:
