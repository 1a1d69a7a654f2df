# Routed hold ECO of a hardened level
#
# $(eval $(call level_eco,NAME)) gives NAME-eco. It reads NAME's routed database and the parasitics
# that sign-off extracted from it (NAME_ECO_SIGNOFF, a sign-off output folder), puts delay cells on
# the nets that feed the data pins that miss hold, and writes FLOW_VARIANT=eco under NAME_WORK
# through its final report and GDS. The Makefile does not include it yet.

# Margins in ps
# Flat timing at the top reads hold inside a partition 4 to 6 ps worse than the partition alone.
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 5
ECO_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# A delay cell's delay at SS over its delay at FF, for its setup estimate before the SS step
# times it. Sign-off reads 1.95 for the block's cells; HB cells at their loads here read 1.9 to 5.4.
ECO_SLOW_RATIO ?= 3
# New cells go where the rows within 3 um are at most half full.
ECO_ROOM_WINDOW ?= 3.0
ECO_ROOM_DENSITY ?= 0.5
ECO_ROUTE_ITERATIONS ?= 10
ECO_ROUTE_ATTEMPTS ?= 3

define level_eco
$(1)_ECO_SOURCE ?= $(PROJECT_ROOT)/build/$(1)/results/asap7/$(1)/base
$(1)_ECO_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/eco
$(1)_ECO_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/$(1)
$(1)_ECO_RUN = $$($(1)_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl \
	ECO_DATABASE=$$($(1)_ECO_SOURCE)/6_final.odb \
	ECO_SETUP_FILE=$$($(1)_ECO_RESULTS)/eco_setup_slack.txt ECO_EDITS_FILE=$$($(1)_ECO_RESULTS)/eco_edits.txt \
	ECO_REFUSED_FILE=$$($(1)_ECO_RESULTS)/eco_refused.txt \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLOW_RATIO=$(ECO_SLOW_RATIO) \
	"ECO_DELAY_CELLS=$(ECO_DELAY_CELLS)" ECO_ROOM_WINDOW=$(ECO_ROOM_WINDOW) ECO_ROOM_DENSITY=$(ECO_ROOM_DENSITY) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS)

.PHONY: $(1)-eco

# The sign-off run must have read this very database, or its parasitics belong to another layout.
# Each step loads one corner: setup room at SS, cells chosen at FF and timed at SS until none is
# refused, edits, placement and routing at SS, and the final database checked at both corners on
# its own extraction.
$(1)-eco:
	@grep -q "$$$$(sha256sum < $$($(1)_ECO_SOURCE)/6_final.odb | cut -c1-64)" $$($(1)_ECO_SIGNOFF)/report.json \
	  || { echo "$(1)-eco: $$($(1)_ECO_SIGNOFF) did not read $$($(1)_ECO_SOURCE)/6_final.odb"; exit 1; }
	mkdir -p $$($(1)_ECO_RESULTS)
	$$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_slack ECO_STEP=slack CORNERS=WC \
	  ECO_SPEF=$$(abspath $$($(1)_ECO_SIGNOFF))/parasitics/SS.spef
	rm -f $$($(1)_ECO_RESULTS)/eco_refused.txt
	@for round in 1 2 3 4 5 6 7 8 9; do \
	  test $$$$round -lt 9 || { echo "$(1)-eco: delay cells still refused for setup after eight rounds"; exit 1; }; \
	  before=$$$$(cat $$($(1)_ECO_RESULTS)/eco_refused.txt 2>/dev/null | wc -l); \
	  $$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_hold_$$$$round ECO_STEP=hold CORNERS=BC \
	    ECO_SPEF=$$(abspath $$($(1)_ECO_SIGNOFF))/parasitics/FF.spef || exit 1; \
	  $$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_verify_$$$$round ECO_STEP=verify CORNERS=WC \
	    ECO_SPEF=$$(abspath $$($(1)_ECO_SIGNOFF))/parasitics/SS.spef || exit 1; \
	  test $$$$(cat $$($(1)_ECO_RESULTS)/eco_refused.txt | wc -l) -gt $$$$before || break; \
	done
	$$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_edit ECO_STEP=edit CORNERS=WC \
	  ECO_SPEF=$$(abspath $$($(1)_ECO_SIGNOFF))/parasitics/SS.spef
	cp $$($(1)_ECO_SOURCE)/6_final.sdc $$($(1)_ECO_RESULTS)/6_1_fill.sdc
	cp $$($(1)_ECO_SOURCE)/6_final.sdc $$($(1)_ECO_RESULTS)/6_final.sdc
	$$($(1)_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	@for file in odb gds v sdc spef; do \
	  test -s $$($(1)_ECO_RESULTS)/6_final.$$$$file || { echo "$(1)-eco: 6_final.$$$$file is missing"; exit 1; }; \
	done
	$$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_check_BC ECO_STEP=check CORNERS=BC
	$$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_check_WC ECO_STEP=check CORNERS=WC
endef

$(eval $(call level_eco,eq_port))
