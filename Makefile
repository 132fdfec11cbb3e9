DESIGN_JSON ?= design.json
BUILD_DIR ?= build/snoop_filter
WAYS ?= 12
export DESIGN_JSON BUILD_DIR WAYS
export TMPDIR := /tmp

# threads of every flow session, pinned, since a stage repeats exactly only at one count
FLOW_THREADS ?= 12
export FLOW_THREADS
OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)
TIMED = /usr/bin/time -f "$@: %e s, %M KB peak" -a -o $(BUILD_DIR)/logs/runtime.txt
SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_INPUTS = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], d["inc"], d.get("defines"))' \
  $(DESIGN_JSON))

KIT = flow/settings.tcl flow/kit.tcl flow/rc.tcl
BACK_END = flow/settings_back_end.tcl

# each stage hashes the content of its inputs and reruns only when the hash changes
define content_hash
@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
@{ echo "ways $(WAYS) threads $(FLOW_THREADS) $(HASH_EXTRA)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn place timing-place check-place ci-place synth-ways8 cts timing-cts route repair closure timing-route \
  final gds check-final FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb
timing-place: $(BUILD_DIR)/reports/placed.timing.txt
check-place: $(BUILD_DIR)/reports/placed.checks.txt
cts: $(BUILD_DIR)/cts.odb
timing-cts: $(BUILD_DIR)/reports/cts.timing.txt
route: $(BUILD_DIR)/routed.odb
repair: $(BUILD_DIR)/repaired.odb
closure: $(BUILD_DIR)/closed.odb
timing-route: $(BUILD_DIR)/reports/routed.timing.txt
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# netlists and DEFs are written beside their databases
$(BUILD_DIR)/placed.v $(BUILD_DIR)/placed.def: $(BUILD_DIR)/placed.odb ;
$(BUILD_DIR)/final.v $(BUILD_DIR)/final.def: $(BUILD_DIR)/final.odb ;
check-final: $(BUILD_DIR)/reports/final.checks.txt

# synthesis reads only the top, sources, includes and defines from design.json, whose bench entries change
# more often
$(BUILD_DIR)/synth.hash: HASH_EXTRA = $(DESIGN_INPUTS)
$(BUILD_DIR)/synth.hash: flow/synth.tcl $(KIT) $(SOURCES) FORCE
	$(content_hash)
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	$(TIMED) yosys -c flow/synth.tcl > $(BUILD_DIR)/logs/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/synth.log; exit 1)

$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/pins.tcl $(KIT) FORCE
	$(content_hash)
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(TIMED) $(OPENROAD) flow/floorplan.tcl > $(BUILD_DIR)/logs/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/floorplan.log; exit 1)

$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(KIT) FORCE
	$(content_hash)
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.hash
	$(TIMED) $(OPENROAD) flow/pdn.tcl > $(BUILD_DIR)/logs/pdn.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/pdn.log; exit 1)

$(BUILD_DIR)/place.hash: $(BUILD_DIR)/pdn.odb flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/pins.tcl \
    constraints/func.sdc constraints/flow.sdc $(KIT) FORCE
	$(content_hash)
$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.hash
	$(TIMED) $(OPENROAD) flow/place.tcl > $(BUILD_DIR)/logs/place.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/place.log; exit 1)

$(BUILD_DIR)/timing.hash: $(BUILD_DIR)/placed.odb flow/timing.tcl constraints/func.sdc $(KIT) FORCE
	$(content_hash)
$(BUILD_DIR)/reports/placed.timing.txt: $(BUILD_DIR)/timing.hash
	$(TIMED) $(OPENROAD) flow/timing.tcl > $(BUILD_DIR)/logs/timing.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/timing.log; exit 1)
	cat $@

# the tree and its timing repair run in sessions of their own, with a checkpoint between them
$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/placed.odb flow/cts.tcl flow/cts_repair.tcl flow/clock_lead.tcl flow/port_registers.tcl \
    constraints/func.sdc constraints/flow.sdc $(KIT) $(BACK_END) FORCE
	$(content_hash)
$(BUILD_DIR)/cts_tree.odb: $(BUILD_DIR)/cts.hash
	$(TIMED) $(OPENROAD) flow/cts.tcl > $(BUILD_DIR)/logs/cts.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/cts.log; exit 1)
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts_tree.odb
	$(TIMED) $(OPENROAD) flow/cts_repair.tcl > $(BUILD_DIR)/logs/cts_repair.log 2>&1 || \
	  (tail -20 $(BUILD_DIR)/logs/cts_repair.log; exit 1)
	cat $(BUILD_DIR)/reports/cts.clock.txt

$(BUILD_DIR)/route.hash: $(BUILD_DIR)/cts.odb flow/route.tcl constraints/func.sdc constraints/flow.sdc $(KIT) $(BACK_END) FORCE
	$(content_hash)
$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/route.hash
	$(TIMED) $(OPENROAD) flow/route.tcl > $(BUILD_DIR)/logs/route.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/route.log; exit 1)

$(BUILD_DIR)/repair.hash: $(BUILD_DIR)/routed.odb flow/repair.tcl flow/changed_nets.tcl flow/route_session.tcl flow/slack_report.tcl constraints/func.sdc constraints/flow.sdc $(KIT) $(BACK_END) FORCE
	$(content_hash)
# The routed database is extracted in a session of its own, which the repair then reads. The repair's
# database is routed in sessions of their own: while the router stops on a kept pin without access point
# (DRT-1231), that pin's net joins the nets routed again and the route starts over; the last session, or
# the one after a route that failed otherwise, routes every net again.
$(BUILD_DIR)/repaired.odb: $(BUILD_DIR)/repair.hash
	REPAIR_EXTRACT=1 $(TIMED) $(OPENROAD) flow/repair.tcl > $(BUILD_DIR)/logs/repair_extract.log 2>&1 || \
	  (tail -20 $(BUILD_DIR)/logs/repair_extract.log; exit 1)
	$(TIMED) $(OPENROAD) flow/repair.tcl > $(BUILD_DIR)/logs/repair.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/repair.log; exit 1)
	rm -f $(BUILD_DIR)/reports/repair.access_pins.txt
	all=0; for session in 1 2 3 all; do \
	  if [ $$all = 1 ] && [ $$session != all ]; then continue; fi; \
	  log=$(BUILD_DIR)/logs/repair_route_$$session.log; \
	  if REPAIR_ROUTE=$$session $(TIMED) $(OPENROAD) flow/repair.tcl > $$log 2>&1; then tail -12 $$log; exit 0; fi; \
	  tail -5 $$log; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log); \
	  if [ -n "$$pins" ]; then echo "$$pins" >> $(BUILD_DIR)/reports/repair.access_pins.txt; else all=1; fi; \
	done; exit 1

# threshold-voltage swaps for the last setup misses after the reroute, with the repair's extraction
$(BUILD_DIR)/closure.hash: $(BUILD_DIR)/repaired.odb flow/closure.tcl flow/vt_swap.tcl flow/slack_report.tcl constraints/func.sdc constraints/flow.sdc $(KIT) \
  $(BACK_END) FORCE
	$(content_hash)
$(BUILD_DIR)/closed.odb: $(BUILD_DIR)/closure.hash
	$(TIMED) $(OPENROAD) flow/closure.tcl > $(BUILD_DIR)/logs/closure.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/closure.log; exit 1)

$(BUILD_DIR)/final.hash: $(BUILD_DIR)/closed.odb flow/final.tcl flow/grid_joins.tcl $(KIT) $(BACK_END) FORCE
	$(content_hash)
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.hash
	$(TIMED) $(OPENROAD) flow/final.tcl > $(BUILD_DIR)/logs/final.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/final.log; exit 1)

# the layout keeps the kit's cells as instances; the macro has no layout and stays an empty cell
PLATFORM_DIR = $${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
$(BUILD_DIR)/gds.hash: $(BUILD_DIR)/final.odb FORCE
	$(content_hash)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.hash
	python3 $${FLOW_HOME:-/opt/orfs/flow}/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --reference-dir $(BUILD_DIR) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
	GDS_ALLOW_EMPTY=fakeram7_256x256 $(TIMED) klayout -zz -rd design_name=snoop_filter -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -r $${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py \
	  > $(BUILD_DIR)/logs/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/gds.log; exit 1)

# Hand-off views of a level, a session each: abstract and netlist, then parasitics and a timing model for each
# corner, then the constraints of each mode on those parasitics. The ECO build's views are made by the same
# rules with the late release (VIEWS_RELEASE, below).
VIEW_SESSIONS = abstract SS FF func shift
.PRECIOUS: %/views.hash
%/views.hash: %/final.odb %/final.gds flow/views.tcl eco/report.tcl constraints/func.sdc constraints/shift.sdc $(KIT) \
    $(BACK_END) FORCE
	$(content_hash)
%/views/views.done: %/views.hash
	@mkdir -p $*/logs
	for view in $(VIEW_SESSIONS); do \
	  VIEW=$$view BUILD_DIR=$* LATE_RELEASE=$(VIEWS_RELEASE) /usr/bin/time -f "$@ $$view: %e s, %M KB peak" -a \
	    -o $*/logs/runtime.txt $(OPENROAD) flow/views.tcl > $*/logs/views_$$view.log 2>&1 || \
	    { tail -20 $*/logs/views_$$view.log; exit 1; }; \
	done
	cp $*/final.gds $*/views/snoop_filter.gds
	touch $@
	ls -l $*/views

$(BUILD_DIR)/reports/final.checks.txt: $(BUILD_DIR)/final.odb scripts/check_floorplan.py flow/settings.tcl $(BACK_END)
	python3 scripts/check_floorplan.py --routed $(BUILD_DIR)/final.def > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

$(BUILD_DIR)/timing-cts.hash: $(BUILD_DIR)/cts.odb flow/timing.tcl constraints/func.sdc $(KIT) $(BACK_END) FORCE
	$(content_hash)
$(BUILD_DIR)/reports/cts.timing.txt: $(BUILD_DIR)/timing-cts.hash
	STAGE=cts $(TIMED) $(OPENROAD) flow/timing.tcl > $(BUILD_DIR)/logs/timing_cts.log 2>&1 || \
	  (tail -20 $(BUILD_DIR)/logs/timing_cts.log; exit 1)
	cat $@

$(BUILD_DIR)/timing-route.hash: $(BUILD_DIR)/routed.odb flow/timing.tcl constraints/func.sdc $(KIT) $(BACK_END) FORCE
	$(content_hash)
$(BUILD_DIR)/reports/routed.timing.txt: $(BUILD_DIR)/timing-route.hash
	STAGE=routed $(TIMED) $(OPENROAD) flow/timing.tcl > $(BUILD_DIR)/logs/timing_routed.log 2>&1 || \
	  (tail -20 $(BUILD_DIR)/logs/timing_routed.log; exit 1)
	cat $@

# an sdc name that matches nothing only warns in the timer, so its logs are searched for it
$(BUILD_DIR)/check.hash: $(BUILD_DIR)/placed.odb flow/check_place.tcl scripts/check_floorplan.py constraints/func.sdc \
    constraints/shift.sdc $(KIT) $(BACK_END) FORCE
	$(content_hash)
$(BUILD_DIR)/reports/placed.checks.txt: $(BUILD_DIR)/check.hash
	$(TIMED) $(OPENROAD) flow/check_place.tcl > $(BUILD_DIR)/logs/check_place.log 2>&1 || (tail -60 $(BUILD_DIR)/logs/check_place.log; exit 1)
	python3 scripts/check_floorplan.py $(BUILD_DIR)/placed.def > $(BUILD_DIR)/reports/floorplan_check.txt || \
	  (cat $(BUILD_DIR)/reports/floorplan_check.txt; exit 1)
	! grep -E 'STA-[0-9]+\] .*(not found|no valid objects)' $(BUILD_DIR)/logs/place.log $(BUILD_DIR)/logs/check_place.log
	cat $(BUILD_DIR)/reports/floorplan_check.txt > $@
	tail -1 $(BUILD_DIR)/logs/check_place.log >> $@
	cat $@

$(BUILD_DIR)/reports/placed.png: $(BUILD_DIR)/placed.odb flow/picture.py
	klayout -zz -rd platform=$${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 -rd placed=$(BUILD_DIR)/placed.def \
	  -rd picture=$@ -r flow/picture.py > $(BUILD_DIR)/logs/picture.log 2>&1

$(BUILD_DIR)/reports/final.png: $(BUILD_DIR)/final.def flow/picture.py
	klayout -zz -rd platform=$${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 -rd placed=$(BUILD_DIR)/final.def \
	  -rd picture=$@ -r flow/picture.py > $(BUILD_DIR)/logs/picture_final.log 2>&1

ci-place: timing-place check-place $(BUILD_DIR)/reports/placed.png

synth-ways8:
	$(MAKE) synth WAYS=8 BUILD_DIR=$(BUILD_DIR)/ways8
	cat $(BUILD_DIR)/ways8/reports/synth_vt.txt
	grep -A1 "Chip area" $(BUILD_DIR)/ways8/reports/synth_stat.txt

# checks run on every landing
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/snoop_filter.toml
.PHONY: ci ci-function ci-model ci-early ci-floorplan-refusal model-test

# The function group runs at 3 jobs beside the flow, which takes the full build's 12 threads. After placement
# the timing, the checks, the early sign-off and the refusal test each read only the placed database, so
# they run side by side.
ci: ci-function ci-model ci-place ci-early ci-floorplan-refusal

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci-function

model-test ci-model:
	$(PYTHON) -m pytest -q tests

ci-early: $(BUILD_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.odb -j 4

# the floorplan check must also refuse a deliberately wrong settings file
ci-floorplan-refusal: $(BUILD_DIR)/placed.def
	! $(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/placed.def --settings tests/cases/check_floorplan_mirrored.tcl \
	  > $(BUILD_DIR)/reports/floorplan_check_bad_input.txt
	tail -1 $(BUILD_DIR)/reports/floorplan_check_bad_input.txt

include murphi/model.mk
include checks.mk

# scan shift through every chain of the placed netlist (Icarus, about ten minutes)
SCAN_NETLIST ?= $(BUILD_DIR)/placed.v
SCAN_OUT ?= $(BUILD_DIR)/scan
SCAN_LENGTHS = $(shell awk '!/^\#/ && $$3 != "scan_lockup" {n[$$1]++} END {for (c = 0; c < 8; c++) printf "+length%d=%d ", c, n[c]}' \
  $(BUILD_DIR)/reports/scan_chains.txt)
.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_OUT)
	$(PYTHON) scripts/vt_models.py $(SCAN_OUT)/cells.v
	iverilog -g2012 -o $(SCAN_OUT)/sim -s scan_shift_tb tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) \
	  $(SCAN_OUT)/cells.v rtl/sim/fakeram7_256x256.sv > $(SCAN_OUT)/compile.log 2>&1
	vvp -n $(SCAN_OUT)/sim $(SCAN_LENGTHS) $(SCAN_ARGS) | tee $(SCAN_OUT)/run.log | tail -3
	grep -q "^SCAN PASS" $(SCAN_OUT)/run.log

include scripts/unit_cells.mk
include eco/late_release.mk
include scripts/clock_report.mk
include eco/eco.mk

# hand-off views of the ECO build, and of the frozen level
.PHONY: views views-frozen
views: $(ECO_DIR)/views/views.done
views-frozen: $(BUILD_DIR)/views/views.done
$(BUILD_DIR)/views.hash:
$(ECO_DIR)/views.hash: private HASH_EXTRA = release $(LATE_RELEASE)
$(ECO_DIR)/views.hash: $(LATE_RELEASE)/release.hash $(LATE_RELEASE)/banned.txt
$(ECO_DIR)/views/views.done: private VIEWS_RELEASE = $(LATE_RELEASE)

# the project's own checks of each level, every one run even when another fails
LEVEL_CHECKS = scan-shift power-check xprop-check
ECO_CHECKS = CHECKS_NETLIST=$(ECO_DIR)/final.v CHECKS_DEF=$(ECO_DIR)/final.def CHECKS_DB=$(ECO_DIR)/final.odb \
  CHECKS_OUT=$(ECO_DIR)/checks CHECKS_RELEASE=$(LATE_RELEASE) SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_OUT=$(ECO_DIR)/scan
.PHONY: own-checks eco-own-checks
own-checks:
	$(MAKE) -k check-final slvt-check checks-bad-inputs $(LEVEL_CHECKS) SCAN_NETLIST=$(BUILD_DIR)/final.v

eco-own-checks:
	$(MAKE) -k eco-checks banned-cell-check-bad-input $(LEVEL_CHECKS) $(ECO_CHECKS)

# The sign-off command on a level as it stands, with the folders of the make variables. Each run empties its
# --out folder. SIGNOFF_ONLY names groups or checks for a partial run while working.
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT ?= build/signoff
SIGNOFF_VARS_snoop_filter = -D build=$(BUILD_DIR)
SIGNOFF_VARS_snoop_filter-eco = -D build=$(ECO_DIR) -D frozen=$(BUILD_DIR) -D release=$(LATE_RELEASE)
# SIGNOFF_ARGS passes more options, such as --record after a change that moves the recorded figures.
signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_VARS_$*) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* \
	  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SIGNOFF_ARGS)

# Sign-off of both levels from a clean checkout. Once the frozen level's GDS is written, its sign-off run
# goes on beside the ECO, and the ECO's own run starts as soon as the ECO's GDS is written, so that the two
# runs of over two hours overlap. Every part runs, and the target fails where any of them fails. The runs
# are separate make calls with no prerequisites, so that make -n prints them and no two make processes
# rebuild the same stage at once.
.PHONY: signoff
signoff: gds $(BUILD_DIR)/reports/final.png
	status=0; \
	$(MAKE) signoff-run-snoop_filter & runs=$$!; \
	if $(MAKE) eco-build; then \
	  $(MAKE) signoff-run-snoop_filter-eco & runs="$$runs $$!"; \
	  $(MAKE) -k eco-own-checks views || status=1; \
	else \
	  status=1; \
	fi; \
	$(MAKE) -k own-checks || status=1; \
	for run in $$runs; do wait $$run || status=1; done; \
	exit $$status
