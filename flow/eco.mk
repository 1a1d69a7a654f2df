# Routed ECO of a hardened level
#
# $(eval $(call level_eco,NAME)) gives NAME-eco. It reads NAME's routed database and parasitics of
# it (NAME_ECO_SPEF_SS and NAME_ECO_SPEF_FF: by default the ones that sign-off extracted, in
# NAME_ECO_SIGNOFF), swaps cells for slew and setup where NAME_ECO_RESIZE is 1, puts delay cells on
# the nets that feed the data pins that miss hold, and writes FLOW_VARIANT=eco under NAME_WORK
# through its final report and GDS.

# Margins in ps
# Flat timing at the top reads hold inside a partition 4 to 6 ps worse than the partition alone.
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 5
# Slew: the libraries' limit, which sign-off holds, and the margin that the resize step keeps
# from it for the rerouted wires of the cells that grow.
ECO_SLEW_LIMIT ?= 320
ECO_SLEW_MARGIN ?= 15
ECO_SLEW_FIX_MARGIN ?= 15
# Port registers: sign-off's limit on their clock arrivals about the mean (ASAP7: 5% of the period),
# the margin that the resize step keeps, and how far it looks for a leaf net; 0 turns it off.
ECO_PORT_SKEW ?= 0
ECO_PORT_SKEW_MARGIN ?= 15
ECO_RECLOCK_REACH ?= 20
# Sink window (eco.tcl, resize step): how far inside the window a leaf net that takes a moved
# register must arrive, how many moved registers a leaf net takes at most, and how far away it may
# lie. With 20 um and 3, 20 of the 50 spine registers outside the window found no leaf net in a
# trial on run T13's routed top, most of them on one early leaf net
ECO_SINK_WINDOW_MARGIN ?= 5
ECO_SINK_WINDOW_LOADS ?= 4
ECO_SINK_REACH ?= 30
ECO_SINK_CLOCK ?= clk
# Buffer that takes over the far loads of a net that the largest driver does not clear
ECO_SPLIT_BUFFER ?= BUFx12f_ASAP7_75t_L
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
$(1)_ECO_SPEF_SS ?= $$(abspath $$($(1)_ECO_SIGNOFF))/parasitics/SS.spef
$(1)_ECO_SPEF_FF ?= $$(abspath $$($(1)_ECO_SIGNOFF))/parasitics/FF.spef
$(1)_ECO_RESIZE ?= 0
$(1)_ECO_HOLD_SHARED ?= 1
$(1)_ECO_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)
$(1)_ECO_SLEW_MARGIN ?= $(ECO_SLEW_MARGIN)
$(1)_ECO_SLEW_FIX_MARGIN ?= $(ECO_SLEW_FIX_MARGIN)
$(1)_ECO_PORT_SKEW ?= $(ECO_PORT_SKEW)
$(1)_ECO_PLAIN_PORTS ?=
$(1)_ECO_SINK_WINDOW ?=
$(1)_ECO_SINK_REACH ?= $(ECO_SINK_REACH)
$(1)_ECO_VARS ?=
$(1)_ECO_INPUTS ?=
$(1)_ECO_RUN = $$($(1)_ORFS) $$($(1)_ECO_VARS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl \
	ECO_DATABASE=$$($(1)_ECO_SOURCE)/6_final.odb \
	ECO_SETUP_FILE=$$($(1)_ECO_RESULTS)/eco_setup_slack.txt ECO_EDITS_FILE=$$($(1)_ECO_RESULTS)/eco_edits.txt \
	ECO_REFUSED_FILE=$$($(1)_ECO_RESULTS)/eco_refused.txt \
	ECO_RESIZE_FILE=$$(if $$(filter 1,$$($(1)_ECO_RESIZE)),$$($(1)_ECO_RESULTS)/eco_resizes.txt) \
	ECO_HOLD_SHARED=$$($(1)_ECO_HOLD_SHARED) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$$($(1)_ECO_SLEW_MARGIN) ECO_SLEW_FIX_MARGIN=$$($(1)_ECO_SLEW_FIX_MARGIN) \
	ECO_PORT_SKEW=$$($(1)_ECO_PORT_SKEW) "ECO_PLAIN_PORTS=$$($(1)_ECO_PLAIN_PORTS)" \
	"ECO_SINK_WINDOW=$$($(1)_ECO_SINK_WINDOW)" ECO_SINK_WINDOW_MARGIN=$(ECO_SINK_WINDOW_MARGIN) ECO_SINK_WINDOW_LOADS=$(ECO_SINK_WINDOW_LOADS) ECO_SINK_REACH=$$($(1)_ECO_SINK_REACH) ECO_SINK_CLOCK=$(ECO_SINK_CLOCK) ECO_PORT_SKEW_MARGIN=$(ECO_PORT_SKEW_MARGIN) ECO_RECLOCK_REACH=$(ECO_RECLOCK_REACH) ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER) \
	ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLOW_RATIO=$(ECO_SLOW_RATIO) \
	"ECO_DELAY_CELLS=$(ECO_DELAY_CELLS)" ECO_ROOM_WINDOW=$(ECO_ROOM_WINDOW) ECO_ROOM_DENSITY=$(ECO_ROOM_DENSITY) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS)

# Routed pass: the hold step's estimate does not see the wires that the edit step's route gives
# a moved register's clock pin or a new cell. In run R4 the top's first pass met hold at FF on its
# estimate (+7.23 ps behind a delay cell in front of a register that the sink window had moved
# 14.7 um onto another leaf net) and its routed result missed there by 9.19 ps. Where the first
# pass's routed result misses at BC, its setup room, hold, verify and edit steps run once more on
# that result and its own extraction, with no resize step, and the result is checked again.
$(1)_ECO_ROUTED_RUN = $$($(1)_ECO_RUN) ECO_DATABASE=$$($(1)_ECO_RESULTS)/6_final.odb \
	ECO_SPEF=$$($(1)_ECO_RESULTS)/6_final.spef ECO_RESIZE_FILE= \
	ECO_SETUP_FILE=$$($(1)_ECO_RESULTS)/eco_setup_slack_routed.txt \
	ECO_EDITS_FILE=$$($(1)_ECO_RESULTS)/eco_edits_routed.txt \
	ECO_REFUSED_FILE=$$($(1)_ECO_RESULTS)/eco_refused_routed.txt

.PHONY: $(1)-eco

# Parasitics from sign-off must belong to this very database. Each step loads one corner: resizes
# at SS where the level has them, setup room at SS, cells chosen at FF and timed at SS until none
# is refused, edits, placement and routing at SS, and the final database checked at both corners
# on its own extraction.
# The stage is done when its stamp stands; it runs again when the routed database, the ECO's
# scripts or, at the top, the partition's final views are newer than the stamp.
$(1)_ECO_STAMP = $$($(1)_ECO_RESULTS)/eco.done
$(1)-eco: $$($(1)_ECO_STAMP)
$$($(1)_ECO_STAMP): $$($(1)_ECO_SOURCE)/6_final.odb $(PROJECT_ROOT)/flow/common/eco.tcl \
	$(PROJECT_ROOT)/flow/eco.mk $$($(1)_ECO_INPUTS)
	rm -f $$@
	@case "$$($(1)_ECO_SPEF_SS)" in $$(abspath $$($(1)_ECO_SIGNOFF))/*) \
	  grep -q "$$$$(sha256sum < $$($(1)_ECO_SOURCE)/6_final.odb | cut -c1-64)" $$($(1)_ECO_SIGNOFF)/report.json \
	  || { echo "$(1)-eco: $$($(1)_ECO_SIGNOFF) did not read $$($(1)_ECO_SOURCE)/6_final.odb"; exit 1; };; esac
	@for spef in $$($(1)_ECO_SPEF_SS) $$($(1)_ECO_SPEF_FF); do \
	  test -s $$$$spef || { echo "$(1)-eco: $$$$spef is missing"; exit 1; }; done
	mkdir -p $$($(1)_ECO_RESULTS)
	$$(if $$(filter 1,$$($(1)_ECO_RESIZE)),$$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_resize ECO_STEP=resize CORNERS=WC \
	  ECO_SPEF=$$($(1)_ECO_SPEF_SS))
	$$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_slack ECO_STEP=slack CORNERS=WC \
	  ECO_SPEF=$$($(1)_ECO_SPEF_SS)
	rm -f $$($(1)_ECO_RESULTS)/eco_refused.txt
	@for round in 1 2 3 4 5 6 7 8 9; do \
	  test $$$$round -lt 9 || { echo "$(1)-eco: delay cells still refused for setup after eight rounds"; exit 1; }; \
	  before=$$$$(cat $$($(1)_ECO_RESULTS)/eco_refused.txt 2>/dev/null | wc -l); \
	  $$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_hold_$$$$round ECO_STEP=hold CORNERS=BC \
	    ECO_SPEF=$$($(1)_ECO_SPEF_FF) || exit 1; \
	  $$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_verify_$$$$round ECO_STEP=verify CORNERS=WC \
	    ECO_SPEF=$$($(1)_ECO_SPEF_SS) || exit 1; \
	  test $$$$(cat $$($(1)_ECO_RESULTS)/eco_refused.txt | wc -l) -gt $$$$before || break; \
	done
	$$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_edit ECO_STEP=edit CORNERS=WC \
	  ECO_SPEF=$$($(1)_ECO_SPEF_SS)
	cp $$($(1)_ECO_SOURCE)/6_final.sdc $$($(1)_ECO_RESULTS)/6_1_fill.sdc
	cp $$($(1)_ECO_SOURCE)/6_final.sdc $$($(1)_ECO_RESULTS)/6_final.sdc
	$$($(1)_ORFS) $$($(1)_ECO_VARS) FLOW_VARIANT=eco do-6_report do-gds
	@for file in odb gds v sdc spef; do \
	  test -s $$($(1)_ECO_RESULTS)/6_final.$$$$file || { echo "$(1)-eco: 6_final.$$$$file is missing"; exit 1; }; \
	done
	$$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_check_BC ECO_STEP=check CORNERS=BC || { \
	  echo "$(1)-eco: the routed result misses at BC, so the routed pass runs on it"; \
	  $$($(1)_ECO_ROUTED_RUN) RUN_LOG_NAME_STEM=6_eco_routed_slack ECO_STEP=slack CORNERS=WC || exit 1; \
	  rm -f $$($(1)_ECO_RESULTS)/eco_refused_routed.txt; \
	  for round in 1 2 3 4 5 6 7 8 9; do \
	    test $$$$round -lt 9 || { echo "$(1)-eco: routed pass: delay cells still refused after eight rounds"; exit 1; }; \
	    before=$$$$(cat $$($(1)_ECO_RESULTS)/eco_refused_routed.txt 2>/dev/null | wc -l); \
	    $$($(1)_ECO_ROUTED_RUN) RUN_LOG_NAME_STEM=6_eco_routed_hold_$$$$round ECO_STEP=hold CORNERS=BC || exit 1; \
	    $$($(1)_ECO_ROUTED_RUN) RUN_LOG_NAME_STEM=6_eco_routed_verify_$$$$round ECO_STEP=verify CORNERS=WC || exit 1; \
	    test $$$$(cat $$($(1)_ECO_RESULTS)/eco_refused_routed.txt | wc -l) -gt $$$$before || break; \
	  done; \
	  $$($(1)_ECO_ROUTED_RUN) RUN_LOG_NAME_STEM=6_eco_routed_edit ECO_STEP=edit CORNERS=WC || exit 1; \
	  $$($(1)_ORFS) $$($(1)_ECO_VARS) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	  for file in odb gds v sdc spef; do \
	    test -s $$($(1)_ECO_RESULTS)/6_final.$$$$file || { echo "$(1)-eco: 6_final.$$$$file is missing"; exit 1; }; \
	  done; \
	  $$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_routed_check_BC ECO_STEP=check CORNERS=BC || exit 1; \
	}
	$$($(1)_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_check_WC ECO_STEP=check CORNERS=WC
	touch $$@
endef

# Both levels read the flow's own extraction of their routed databases, which their final reports
# time, and need no sign-off run ahead of the ECO: run T11's report read the same worst setup
# (-53.16 ps at SS) and slews (405.72 ps) as sign-off. Both resize for slew and setup before their
# hold cells, which stand in front of their pins (eco.tcl, hold step).
eq_port_ECO_SPEF_SS = $(eq_port_ECO_SOURCE)/6_final.spef
eq_port_ECO_SPEF_FF = $(eq_port_ECO_SOURCE)/6_final.spef
eq_port_ECO_RESIZE = 1
eq_port_ECO_HOLD_SHARED = 0
# The partition repairs hold to 0 ps here. Its flow keeps an 18 ps margin at FF for flat timing
# (config.mk), and its ECO cells at the stream inputs crowd the intake, whose incremental route
# did not finish in runs E1 and E2.
eq_port_ECO_HOLD_MARGIN = 0
# The plan's window for the partition's sinks, 0.278 +/- 0.040 ns from the clock pin, about the
# median that flat timing of run R1 read (276.4 ps after the pin): 38 ps before it and 41 ps after.
eq_port_ECO_SINK_WINDOW = -38 41
# The partition moves a register only to a leaf net within 15 um. In run R3 its window moved 29
# registers up to 27.9 um, each for about 1 ps past the window's end, and the routed stage of one
# leaf net that took four of them came out at 85.95 ps at FF, so receive inputs into them missed
# hold by 4.78 ps after the ECO's route, which its hold step had met on estimates.
eq_port_ECO_SINK_REACH = 15
$(eval $(call level_eco,eq_port))

# The partition's views from its ECO result, one corner a session, as eq_port-abstract writes them
EQ_PORT_ECO_VIEWS = $(eq_port_ECO_RESULTS)/views.done
.PHONY: eq_port-eco-abstract
eq_port-eco-abstract: $(EQ_PORT_ECO_VIEWS)
$(EQ_PORT_ECO_VIEWS): $(eq_port_ECO_STAMP) $(PROJECT_ROOT)/flow/common/write_views.tcl
	rm -f $@
	$(eq_port_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_WC CORNERS=WC
	$(eq_port_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_BC CORNERS=BC
	$(eq_port_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_TC CORNERS=TC
	touch $@

# The top is placed and routed on the partition's routed views (eq_port-abstract) and closed by its
# ECO on the partition's final views and layout, those of the partition's ECO.
EQ_PORT_ECO_RESULTS = $(eq_port_ECO_RESULTS)
sheki_eq_ECO_VARS = EQ_PORT_LEF=$(EQ_PORT_ECO_RESULTS)/eq_port.lef \
	EQ_PORT_WC_LIB=$(EQ_PORT_ECO_RESULTS)/eq_port_WC.lib EQ_PORT_BC_LIB=$(EQ_PORT_ECO_RESULTS)/eq_port_BC.lib \
	ADDITIONAL_GDS=$(EQ_PORT_ECO_RESULTS)/6_final.gds
sheki_eq_ECO_INPUTS = $(EQ_PORT_ECO_VIEWS)
sheki_eq_ECO_SPEF_SS = $(sheki_eq_ECO_SOURCE)/6_final.spef
sheki_eq_ECO_SPEF_FF = $(sheki_eq_ECO_SOURCE)/6_final.spef
sheki_eq_ECO_RESIZE = 1
sheki_eq_ECO_HOLD_SHARED = 0
# A driver that grows is placed and routed anew with all its loads: in run E4 one net of 80 loads
# that the resize step had cleared at 305 ps read 337.8 ps at sign-off, so the top sizes a driver
# that grows for 50 ps below the limit where a size reaches it.
sheki_eq_ECO_SLEW_FIX_MARGIN = 50
# Run E4 left one register on a port path 54.5 ps after the mean at SS (u_spine.meta_delay[140]).
sheki_eq_ECO_PORT_SKEW = 50
# The scan inputs' port buffers that drive partition pins become BUFx4 (eco.tcl, resize step): in
# an STA trial on run R1's netlists the 15 HB cells there, as BUFx4, took flat setup at SS from
# -43.6 ps to +0.4 ps and left hold as it was.
sheki_eq_ECO_PLAIN_PORTS = scan_in[*]
# The spine's registers at SS about their median: flat timing of run R1 put the partitions' flops
# at 430.8 to 508.6 ps once each copy's early register is on a leaf, and the spine's median at
# 455.7 ps. A window of 424 to 520 ps holds the partitions with 6.8 and 11.4 ps to spare and keeps
# flat skew 4 ps inside the specification's 100 ps; of R1's 5,960 spine registers of clk, 55 lay
# outside it.
sheki_eq_ECO_SINK_WINDOW = -32 64
$(eval $(call level_eco,sheki_eq))
