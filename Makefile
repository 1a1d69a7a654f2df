# Sheki-EQ build: model, bench, flow of both levels and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CORES ?= 4
EQ_PORT_RESULTS = build/eq_port/results/asap7/eq_port/base
SHEKI_EQ_RESULTS = build/sheki_eq/results/asap7/sheki_eq/base

include flow/Makefile.inc
$(eval $(call level_flow,sheki_eq))
include flow/eco.mk

.PHONY: checks bumps sheki_eq-check-gp eq_port-abstract-placed eq_port-abstract-cts test ci model-test cases bench mutants coverage fourstate ci-flow early early-eq_port early-sheki_eq signoff

# CI entry
# make ci runs its steps three at a time, each with at most 4 threads (SIGNOFF_CORES, FLOW_CORES),
# so CI takes 12 of the 15 cores. It keeps going past a failed step and leaves out only the steps
# that need that step's results. Each step writes build/ci/STEP.log, the summary at the end lists
# every step with its result, and the target fails unless every step passed.
CI_JOBS ?= 3
CI_LOG_DIR ?= build/ci
CI_STEPS = model-test bench mutants fourstate ci-flow early-eq_port eq_port-abstract-placed \
	eq_port-check sheki_eq-trial-synth early-sheki_eq sheki_eq-check-gp
CI_TAIL_LINES = 40

.PHONY: ci-steps sheki_eq-trial-synth $(addprefix ci-,model-test bench mutants fourstate early-eq_port eq_port-check)

test: ci

ci:
	@rm -rf $(CI_LOG_DIR) && mkdir -p $(CI_LOG_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-steps CI_LOGS=$(CI_LOG_DIR) || status=1; \
	passed=0; failed=0; \
	echo; printf '%-24s %-8s %6s  %s\n' step result time "last line of its log in $(CI_LOG_DIR)"; \
	for step in $(CI_STEPS); do \
	  result='not run'; time=-; last='a step that it needs failed'; \
	  if [ -f $(CI_LOG_DIR)/$$step.status ]; then \
	    read result seconds < $(CI_LOG_DIR)/$$step.status; \
	    time=$$(printf '%d:%02d' $$((seconds / 60)) $$((seconds % 60))); \
	  elif [ -f $(CI_LOG_DIR)/$$step.start ]; then \
	    result=fail; \
	  fi; \
	  if [ -f $(CI_LOG_DIR)/$$step.log ]; then last=$$(grep -v -e '^[[:space:]]*$$' -e '^swig/python detected a memory leak' $(CI_LOG_DIR)/$$step.log | tail -n 1 | cut -c 1-90); fi; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); status=1; fi; \
	  printf '%-24s %-8s %6s  %s\n' "$$step" "$$result" "$$time" "$$last"; \
	done; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOG_DIR)/$$step.start ] && ! grep -qs '^pass' $(CI_LOG_DIR)/$$step.status; then \
	    echo; echo "last $(CI_TAIL_LINES) lines of $(CI_LOG_DIR)/$$step.log"; \
	    tail -n $(CI_TAIL_LINES) $(CI_LOG_DIR)/$$step.log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo; echo "$$passed passed, $$failed failed"; \
	exit $$status

# Steps are listed with the flow's chain first, so that make starts it before the others.
ci-steps: sheki_eq-check-gp early-sheki_eq ci-eq_port-check ci-early-eq_port ci-mutants ci-bench ci-fourstate ci-model-test

# step logs
# With CI_LOGS set, as make ci sets it, each command of a step appends its output to the step's log,
# and the step is marked passed after its last command or failed at the first that fails. A plain
# make call runs the commands as before.
ci_wrapper = step=$$1; shift; log=$(CI_LOGS)/$$step.log; \
	if [ ! -f $(CI_LOGS)/$$step.start ]; then date +%s > $(CI_LOGS)/$$step.start; echo "ci: $$step started"; fi; \
	printf "+ %s\n" "$$*" >> $$log; \
	"$$@" >> $$log 2>&1 && exit 0; \
	code=$$?; seconds=$$(( $$(date +%s) - $$(cat $(CI_LOGS)/$$step.start) )); \
	echo "fail $$seconds" > $(CI_LOGS)/$$step.status; \
	echo "ci: $$step FAILED after $$seconds s (exit $$code), log in $$log"; \
	exit $$code
ci_pass_command = @seconds=$$(( $$(date +%s) - $$(cat $(CI_LOGS)/$(1).start) )); \
	echo "pass $$seconds" > $(CI_LOGS)/$(1).status; \
	echo "ci: $(1) passed in $$seconds s"
ci_run = $(if $(CI_LOGS),@bash -c '$(ci_wrapper)' ci-run $(1))
ci_pass = $(if $(CI_LOGS),$(ci_pass_command))

# Steps that are also run on their own go through a second make, so that their rules stay as they
# are. That make and every call of the flow get -j1, so that ORFS builds its stages one after
# another in a level's work folder, as it does outside CI.
ci-early-eq_port: ci-flow
ci-eq_port-check: eq_port-abstract-placed
$(addprefix ci-,model-test bench mutants fourstate early-eq_port eq_port-check): ci-%:
	$(call ci_run,$*) $(MAKE) --no-print-directory -j1 $*
	$(call ci_pass,$*)

# reference model and cases
model-test:
	python3 -m pytest -q tests

cases:
	python3 -m model.generate

# sign-off of the bench
bench:
	signoff run signoff/sheki_eq.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/sheki_eq.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

fourstate:
	bash tests/fourstate/run.sh

# partition through global placement
ci-flow:
	$(call ci_run,$@) $(eq_port_ORFS) -j1 $(abspath $(EQ_PORT_RESULTS))/3_3_place_gp.odb
	$(call ci_pass,$@)

# The trial abstract comes from the placed partition, one corner a session, so that the top can
# be synthesized and placed before the partition is routed.
eq_port-abstract-placed: ci-flow
	$(call ci_run,$@) $(eq_port_ORFS) -j1 $(abspath $(EQ_PORT_RESULTS))/3_place.odb
	$(call ci_run,$@) $(eq_port_ORFS) -j1 do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=WC
	$(call ci_run,$@) $(eq_port_ORFS) -j1 do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=BC
	$(call ci_run,$@) $(eq_port_ORFS) -j1 do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=TC
	$(call ci_pass,$@)

# top synthesis on the trial abstract
sheki_eq-trial-synth: eq_port-abstract-placed
	$(call ci_run,$@) $(sheki_eq_ORFS) -j1 $(abspath $(SHEKI_EQ_RESULTS))/1_synth.odb
	$(call ci_pass,$@)

# The top's trial placement uses views of the partition after its clock tree, since a placed
# partition without a tree shows the top an unbuffered clock pin.
eq_port-abstract-cts:
	$(eq_port_ORFS) do-cts
	$(eq_port_ORFS) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=WC
	$(eq_port_ORFS) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=BC
	$(eq_port_ORFS) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=TC

# constraints and taps before routing
early: early-eq_port early-sheki_eq

early-eq_port:
	signoff run signoff/eq_port.toml --early $(EQ_PORT_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES)

early-sheki_eq: sheki_eq-trial-synth
	$(call ci_run,$@) signoff run signoff/sheki_eq.toml --early $(SHEKI_EQ_RESULTS)/1_2_yosys.v -D partition_run=base -j $(SIGNOFF_CORES)
	$(call ci_pass,$@)

# the top's floorplan and scan targets on its globally placed database
sheki_eq-check-gp: sheki_eq-trial-synth
	$(call ci_run,$@) $(sheki_eq_ORFS) -j1 $(abspath $(SHEKI_EQ_RESULTS))/3_3_place_gp.odb
	$(call ci_run,$@) openroad -python -exit flow/sheki_eq/check_floorplan.py $(SHEKI_EQ_RESULTS)/3_3_place_gp.odb \
		flow/sheki_eq/config.mk signoff/sheki_eq.limits.toml
	$(call ci_pass,$@)

# bump feed points of the top for the IR analysis, from its floorplan
bumps:
	$(sheki_eq_ORFS) $(abspath $(SHEKI_EQ_RESULTS))/2_floorplan.odb
	openroad -python -exit flow/sheki_eq/bump_sources.py $(SHEKI_EQ_RESULTS)/2_floorplan.odb \
		signoff/sheki_eq.power.toml

# full sign-off of both levels (flow/signoff.sh): the partition's flow, then its ECO and sign-off
# beside the top's flow, the top's ECO, its sign-off and the project's own checks; every step that
# can run does, and the target fails if any of them failed. Each level is closed by its routed ECO
# (flow/eco.mk), whose results sign off. Thread counts are pinned to those of the signed-off runs.
signoff:
	bash flow/signoff.sh

# the project's own checks alone, on the layouts and sign-off runs already built
checks:
	bash flow/checks/own_checks.sh

include flow/handoff/views.mk
