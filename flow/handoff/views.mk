# Hand-off views of eq_port and sheki_eq from the flow's routed results, in HANDOFF_DIR/NAME

HANDOFF_DIR ?= build/handoff
HANDOFF_PORT_RUN ?= $(eq_port_ECO_RESULTS)
HANDOFF_TOP_RUN ?= $(sheki_eq_ECO_RESULTS)
HANDOFF_CORES ?= 2

handoff_out = $(abspath $(HANDOFF_DIR))
handoff_scripts = $(PROJECT_ROOT)/flow/handoff
handoff_python = $(or $(PYTHON_EXE),python3)
handoff_run_eq_port = $(abspath $(HANDOFF_PORT_RUN))
handoff_run_sheki_eq = $(abspath $(HANDOFF_TOP_RUN))

# Hand-off corners and the flow's names for them
handoff_corners = SS TT FF
handoff_flow_corner_SS = WC
handoff_flow_corner_TT = TC
handoff_flow_corner_FF = BC

# One openroad session of a level through the flow's make, which sets the corner's Liberty
handoff_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(handoff_out)/work/$(1) \
	NUM_CORES=$(HANDOFF_CORES) HANDOFF_RUN=$(handoff_run_$(1)) HANDOFF_WORK=$(handoff_out)/work/$(1) \
	HANDOFF_SPEF=$(handoff_out)/$(1)/$(1)_SS.spef $(handoff_orfs_$(1))

# The top reads the partition's views from HANDOFF_PORT_RUN. Its configuration names no typical
# Liberty, so the TC list is given here.
handoff_orfs_sheki_eq = EQ_PORT_LEF=$(handoff_run_eq_port)/eq_port.lef \
	EQ_PORT_WC_LIB=$(handoff_run_eq_port)/eq_port_WC.lib EQ_PORT_BC_LIB=$(handoff_run_eq_port)/eq_port_BC.lib \
	'TC_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(TABLE_LIB) $(handoff_run_eq_port)/eq_port_TC.lib'
handoff_inputs_sheki_eq = $(foreach corner,WC BC TC,$(handoff_run_eq_port)/eq_port_$(corner).lib) \
	$(handoff_out)/work/eq_port/run.txt

# GDS checks
# The platform has no layout for the SRAMs, so their cells stay empty.
handoff_gds_eq_port = --empty 'fakeram.*'
handoff_gds_sheki_eq = --empty 'fakeram.*' --copies eq_port=4 \
	--same-as eq_port=$(handoff_run_eq_port)/6_final.gds \
	--notch $(handoff_out)/work/sheki_eq/notch.txt --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
handoff_gds_inputs_sheki_eq = $(handoff_run_eq_port)/6_final.gds $(handoff_out)/work/sheki_eq/notch.txt

handoff_manifest_sheki_eq = --top --partition-run $(handoff_run_eq_port)

.PHONY: views handoff-force
views: $(handoff_out)/eq_port/manifest.tsv $(handoff_out)/sheki_eq/manifest.tsv

handoff-force:

# Views of one level
define handoff_level
$(1)_handoff = $(handoff_out)/$(1)
$(1)_handoff_work = $(handoff_out)/work/$(1)
$(1)_handoff_run = $(handoff_run_$(1))
$(1)_handoff_sessions = $$($(1)_handoff_run)/6_final.odb $$($(1)_handoff_work)/run.txt $(handoff_inputs_$(1))

# The run folder in use, so that a change of folder rebuilds every view
$$($(1)_handoff_work)/run.txt: handoff-force
	@mkdir -p $$(@D)
	@echo $$($(1)_handoff_run) | cmp -s - $$@ || echo $$($(1)_handoff_run) > $$@

$$($(1)_handoff)/$(1).gds: $$($(1)_handoff_run)/6_final.gds $$($(1)_handoff_work)/run.txt \
		$(handoff_scripts)/check_gds.py $(handoff_gds_inputs_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@.part
	$(handoff_python) $(handoff_scripts)/check_gds.py $$@.part --top $(1) $(handoff_gds_$(1))
	mv $$@.part $$@

# Parasitics and netlists
$$($(1)_handoff)/$(1)_SS.spef $$($(1)_handoff)/$(1).v $$($(1)_handoff)/$(1)_pg.v &: \
		$$($(1)_handoff_sessions) $(handoff_scripts)/extract.tcl
	@mkdir -p $$($(1)_handoff)
	$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$(handoff_scripts)/extract.tcl RUN_LOG_NAME_STEM=extract CORNERS=WC
	cd $$($(1)_handoff_work) && mv $(1)_SS.spef $(1).v $(1)_pg.v $$($(1)_handoff)/

$$($(1)_handoff)/$(1)_FF.spef: $$($(1)_handoff)/$(1)_SS.spef
	cp $$< $$@.part
	mv $$@.part $$@

# Constraints of each mode, read back in sta on the netlist
$$($(1)_handoff)/$(1)_func.sdc $$($(1)_handoff)/$(1)_shift.sdc: $$($(1)_handoff)/$(1)_%.sdc: \
		$$($(1)_handoff_sessions) $$($(1)_handoff)/$(1)_SS.spef $(PROJECT_ROOT)/constraints/$(1).sdc \
		$(handoff_scripts)/mode_sdc.tcl
	$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$(handoff_scripts)/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$* \
		CORNERS=WC HANDOFF_MODE=$$*
	mv $$($(1)_handoff_work)/$(1)_$$*.sdc $$@

$$($(1)_handoff_work)/liberty_SS.txt: $$($(1)_handoff_work)/run.txt $(handoff_inputs_$(1))
	$$(call handoff_orfs,$(1)) -s print-WC_LIB_FILES | sed -n 's/^WC_LIB_FILES: //p' > $$@.part
	test -s $$@.part
	mv $$@.part $$@

$$($(1)_handoff_work)/$(1)_func.checked $$($(1)_handoff_work)/$(1)_shift.checked: $$($(1)_handoff_work)/$(1)_%.checked: \
		$$($(1)_handoff)/$(1)_%.sdc $$($(1)_handoff)/$(1).v $$($(1)_handoff_work)/liberty_SS.txt \
		$(handoff_scripts)/check_sdc.tcl
	CHECK_LIBERTY=$$($(1)_handoff_work)/liberty_SS.txt CHECK_NETLIST=$$($(1)_handoff)/$(1).v CHECK_DESIGN=$(1) \
		CHECK_SDC=$$< CHECK_WORK=$$($(1)_handoff_work) \
		sta -no_splash -exit $(handoff_scripts)/check_sdc.tcl > $$($(1)_handoff_work)/check_$$*.log 2>&1 \
		|| { grep -v STA-1212 $$($(1)_handoff_work)/check_$$*.log | tail -5; exit 1; }
	grep 'written back unchanged' $$($(1)_handoff_work)/check_$$*.log
	touch $$@

# Abstract
$$($(1)_handoff_work)/$(1)_bloated.lef $(if $(filter sheki_eq,$(1)),$$($(1)_handoff_work)/notch.txt) &: \
		$$($(1)_handoff_run)/6_final.odb $$($(1)_handoff_work)/run.txt $(handoff_scripts)/abstract.tcl
	$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$(handoff_scripts)/abstract.tcl RUN_LOG_NAME_STEM=abstract

$$($(1)_handoff)/manifest.tsv: $(foreach view,$(1).gds $(1).lef $(1).v $(1)_pg.v $(1)_SS.spef $(1)_FF.spef \
		$(1)_func.sdc $(1)_shift.sdc $(foreach corner,$(handoff_corners),$(1)_$(corner).lib),$$($(1)_handoff)/$(view)) \
		$$($(1)_handoff_work)/$(1)_func.checked $$($(1)_handoff_work)/$(1)_shift.checked $(handoff_scripts)/manifest.py
	python3 $(handoff_scripts)/manifest.py --level $(1) --dir $$($(1)_handoff) \
		--run $$($(1)_handoff_run) $(handoff_manifest_$(1))
endef

# Timing model at one corner a session
define handoff_model
$$($(1)_handoff_work)/$(1)_$(2).lib: $$($(1)_handoff_sessions) $$($(1)_handoff)/$(1)_SS.spef \
		$(PROJECT_ROOT)/constraints/$(1).sdc $(handoff_scripts)/timing_model.tcl
	$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$(handoff_scripts)/timing_model.tcl RUN_LOG_NAME_STEM=model_$(2) CORNERS=$(2)
endef

$(foreach level,eq_port sheki_eq,$(eval $(call handoff_level,$(level))) \
	$(foreach corner,$(handoff_corners),$(eval $(call handoff_model,$(level),$(handoff_flow_corner_$(corner))))))

# Partition views
# The partition's LEF and Liberty are the flow's own (eq_port-abstract). Each must equal the one
# written here from the same database, a Liberty in a session of its corner alone with the clock
# pin undriven. That shows how the flow's file was made and that it belongs to this run.
handoff_stale = { echo "$(1) differs from the view written again from its database in $(2)"; exit 1; }

$(eq_port_handoff)/eq_port.lef: $(eq_port_handoff_run)/eq_port.lef $(eq_port_handoff_work)/eq_port_bloated.lef
	cmp $^ || $(call handoff_stale,$<,$(word 2,$^))
	cp $< $@.part
	mv $@.part $@

define handoff_partition_lib
$(eq_port_handoff)/eq_port_$(1).lib: $(eq_port_handoff_run)/eq_port_$(2).lib $(eq_port_handoff_work)/eq_port_$(2).lib
	cmp $$^ || $$(call handoff_stale,$$<,$$(word 2,$$^))
	cp $$< $$@.part
	mv $$@.part $$@
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_partition_lib,$(corner),$(handoff_flow_corner_$(corner)))))

# Top views
$(sheki_eq_handoff)/sheki_eq.lef: $(sheki_eq_handoff_work)/sheki_eq_bloated.lef $(sheki_eq_handoff_work)/notch.txt \
		$(handoff_scripts)/notch_lef.py
	python3 $(handoff_scripts)/notch_lef.py $(sheki_eq_handoff_work)/sheki_eq_bloated.lef \
		$(sheki_eq_handoff_work)/notch.txt $@.part
	mv $@.part $@

define handoff_top_lib
$(sheki_eq_handoff)/sheki_eq_$(1).lib: $(sheki_eq_handoff_work)/sheki_eq_$(2).lib
	cp $$< $$@.part
	mv $$@.part $$@
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_top_lib,$(corner),$(handoff_flow_corner_$(corner)))))
