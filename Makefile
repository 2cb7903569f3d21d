# Sundew-ENC implementation: each stage reruns when the content of its inputs changes

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
DESIGN_JSON ?= design.json
# Work folder of the flow; another one keeps an earlier run for comparison
WORK ?= build/flow
export WORK
STAMPS = $(WORK)/stamps
RESULTS = $(WORK)/results/asap7/sundew_enc/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no
# scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(DESIGN_JSON)
ORFS = $(ORFS_BASE) DONT_USE_CELLS="$(DONT_USE)"

# Synthesis maps to LVT and RVT only. With SLVT offered, ABC took it for a third of the cells,
# over the 25% that the die's leakage allows, so SLVT is left to timing repair.
ORFS_SYNTH = $(ORFS_BASE) DONT_USE_CELLS="$(DONT_USE) *_ASAP7_75t_SL"

RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC = $(wildcard constraints/*.sdc)
FLOORPLAN_TCL = flow/floorplan.tcl flow/fastroute.tcl flow/footprint.tcl flow/macro_place.tcl flow/pin_place.tcl \
  flow/m7_reserve.tcl flow/scan_swap.tcl flow/channels.tcl flow/pdn.tcl flow/post_pdn.tcl flow/rail_stacks.tcl flow/m8_mesh.tcl flow/check_supply.tcl
PLACE_TCL = flow/post_global_place.tcl flow/scan_stitch.tcl flow/check_constraints.tcl flow/post_place.tcl flow/check_supply.tcl flow/report_place.tcl

.PHONY: all setup synth floorplan place cts equiv-cts route final signoff own-checks check check-macros check-floorplan slvt power-sources image clean

all: final

setup:
	@scripts/stage setup scripts/setup_kit.py $(FLOW_HOME)/platforms/asap7 -- \
	  python3 scripts/setup_kit.py build/kit

synth: setup
	@scripts/stage synth $(STAMPS)/setup $(DESIGN_JSON) $(RTL) $(SDC) flow/config.mk flow/check_constraints.tcl -- \
	  $(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@scripts/stage floorplan $(STAMPS)/synth flow/config.mk $(FLOORPLAN_TCL) -- \
	  $(ORFS) do-floorplan

# CI_PLACE_SETTINGS is empty for the flow. CI sets it to a global placement without its routability
# and timing loops, which leaves the placed database's structure (scan chains, pins, taps, blockages)
# as the flow's but not its wire length or timing. Being on the command line, it enters the stage hash,
# so a later flow run places again.
CI_PLACE_SETTINGS ?=

place: floorplan
	@scripts/stage place $(STAMPS)/floorplan flow/config.mk $(PLACE_TCL) -- \
	  $(ORFS) $(CI_PLACE_SETTINGS) do-place

CTS_TCL = flow/pre_cts.tcl flow/post_cts.tcl flow/clock_split.tcl flow/scan_leaf_order.tcl flow/open_channels.tcl

# Margins of the repairs after the tree. A 15 ps hold margin (flow/config.mk) left about one hold
# buffer for every flop; sign-off's own 10 ps hold uncertainty stays on top of this margin. With no
# setup margin, run route-b ended at +0.26 ps after global routing and -55.3 ps at sign-off.
LATE_REPAIR = HOLD_SLACK_MARGIN=5 SETUP_SLACK_MARGIN=20

# Register clock nets over CTS_LEAF_SLEW_LIMIT (ps, SS, placement estimate) after the tree are split,
# at most CTS_LEAF_SPLITS times each (flow/clock_split.tcl). Leaf nets route on the signal layers and
# came out up to 1.49 times the estimate in route-i, against the clock check's 60 ps at TT.
CTS_SETTINGS = CTS_LEAF_SLEW_LIMIT=40 CTS_LEAF_SPLITS=3

cts: place
	@scripts/stage cts $(STAMPS)/place flow/config.mk $(CTS_TCL) $(SDC) -- \
	  $(ORFS) $(LATE_REPAIR) $(CTS_SETTINGS) do-cts

# Sign-off's equivalence check on the tree stage's database (scripts/equiv_cts), before routing
equiv-cts: cts
	@scripts/stage equiv-cts $(STAMPS)/cts scripts/equiv_cts signoff/sundew_enc.toml -- \
	  scripts/equiv_cts $(WORK)

# Routing, with the ECO (flow/eco.tcl) after the router's last pass in the same session, timed on
# extracted wires: clk_axi balance, port buffers, slew, setup and hold repair, then incremental
# global and detailed routing. The fill stage follows.
# The ECO's margins and limits go on the command line, so that the stage's stamp covers them.
# Setup margin: the ECO repairs its changed nets on placement estimates, and routing them took the
# worst endpoint 13.4 ps lower in run route-f (+5.9 to -7.5 ps) and 23.6 ps lower in route-i (+4.6
# to -19.0 ps, a macro address pin); the margin is set above the larger gap.
ECO_SETTINGS = ECO_CLOCK_GAP=10 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=5 \
  ECO_SKIP_DETAILED_ROUTE=0

route: cts equiv-cts
	@scripts/stage route $(STAMPS)/cts flow/config.mk flow/fastroute.tcl flow/pre_global_route.tcl \
	  flow/pre_detail_route.tcl flow/post_detail_route.tcl flow/eco.tcl flow/extract.tcl $(SDC) -- \
	  $(ORFS) $(LATE_REPAIR) $(ECO_SETTINGS) do-route

# Final stage, with the routing-free timing ECO (flow/final_eco.tcl: threshold swaps in place, timed
# on extracted wires) before the final database is written. Its margins go on the command line.
# The clock check limits register clock pin slew to 60 ps at TT, which the slow corner reads 7 to
# 42% higher (route-i); FINAL_ECO_CLOCK_SLEW is that limit at SS at the low end, less a little.
FINAL_ECO_SETTINGS = FINAL_ECO_SETUP_MARGIN=5 FINAL_ECO_HOLD_MARGIN=2 FINAL_ECO_SLVT_LIMIT=20 \
  FINAL_ECO_TRIALS=1000 FINAL_ECO_MINUTES=90 FINAL_ECO_SLEW_LIMIT=320 FINAL_ECO_SLEW_MARGIN=10 \
  FINAL_ECO_CLOCK_SLEW=62 FINAL_ECO_SLEW_GAIN=2

final: route
	@scripts/stage final $(STAMPS)/route flow/config.mk flow/pre_final.tcl flow/final_eco.tcl flow/extract.tcl -- \
	  $(ORFS) $(FINAL_ECO_SETTINGS) do-final do-gds

# Sign-off, then the project's own checks on the same database; either failing fails the target
OWN_CHECKS = check-macros check-clocks check-m7 check-utilisation scan-shift fourstate

# Release 1.0, then ECO 1 on it (release 1.1), each signed off and given the own checks
signoff: final eco-final
	$(MAKE) --no-print-directory views
	status=0; signoff run signoff/sundew_enc.toml || status=1; $(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run signoff/sundew_enc_eco1.toml || status=1; $(MAKE) --no-print-directory eco-own-checks || status=1; exit $$status

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; exit $$failed

# Checks
check: check-macros check-floorplan slvt

check-macros: synth
	python3 scripts/check_macros.py $(RESULTS)/1_2_yosys.v flow/config.mk

check-floorplan: place
	openroad -no_init -exit scripts/check_floorplan.tcl

slvt: place
	openroad -no_init -exit scripts/count_slvt.tcl

# Bump sites for the sign-off configuration's power.sources, from the floorplan
power-sources: floorplan
	openroad -no_init -exit scripts/power_sources.tcl

# Layout picture of any placed or routed database, by default a stage of this work folder's run:
#   make image IMAGE_STAGE=6_final
#   make image IMAGE_ODB=path/6_final.odb IMAGE_OUT=runs/final_latest.png IMAGE_TITLE="..."
KIT_LEF = build/kit/lef
IMAGE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef,$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
IMAGE_MACROS = $(KIT_LEF)/fakeram_256x128.lef,$(KIT_LEF)/fakeregfile_128x64.lef
REPORTS = $(WORK)/reports/asap7/sundew_enc/base

IMAGE_STAGE ?= 3_place
IMAGE_ODB ?= $(RESULTS)/$(IMAGE_STAGE).odb
IMAGE_OUT ?= $(REPORTS)/$(IMAGE_STAGE).png
IMAGE_TITLE ?= $(IMAGE_ODB)
IMAGE_DEF = $(REPORTS)/$(basename $(notdir $(IMAGE_OUT))).def

image:
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_DEF=$(IMAGE_DEF) openroad -no_init -exit scripts/place_def.tcl
	klayout -zz -rd input=$(IMAGE_DEF) -rd lefs=$(IMAGE_LEFS) -rd macros=$(IMAGE_MACROS) -rd title="$(IMAGE_TITLE)" \
	  -rd out=$(IMAGE_OUT) -r scripts/layout_image.py

# ECO 1: the outer DF flag, as a change to release 1.0's routed database
# eco/*.patch change RTL, model and bench in a copy of the tree (build/eco1/src), which is
# synthesised exactly as release 1.0 was. Later stages take the new netlist by content, so a
# change to the bench alone synthesises the copy again but routes nothing. The register comparison holds the two netlists to
# eco/registers.txt, and eco/eco1.tcl makes the change as named edits on 1.0's 6_final.odb, in a
# flow variant of its own (eco1), so 1.0's database is only read.
ECO_DIR = build/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH = $(ECO_SRC)/build/flow/results/asap7/sundew_enc/base/1_2_yosys.v
ECO_RESULTS = $(WORK)/results/asap7/sundew_enc/eco1
ECO_REPORTS = $(WORK)/reports/asap7/sundew_enc/eco1
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=eco1 NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(DESIGN_JSON) DONT_USE_CELLS="$(DONT_USE)"
ECO_COMPARE = python3 eco/compare_registers.py --kit-lib build/kit/lib

# Margins of the ECO's repairs on placement estimates (before routing) and on extracted wires
ECO1_SETTINGS = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
  ECO_FINAL_SETUP_MARGIN=2 ECO_FINAL_HOLD_MARGIN=2

# Drivers of the four frame engines' pick inputs, by instance and pin, from 1.0's synthesized
# netlist. Repair renamed two of the nets, and the flow's buffer removal took out the two buffers
# that drive them in synthesis, so those two are named by the gate ahead of the buffers.
ECO_PICK_DRIVERS = u_scheduler/_0473_:Y,u_scheduler/_0484_:Y,u_scheduler/_0490_:Y,u_scheduler/_0460_:Y

.PHONY: eco-src eco-synth eco-logic eco-registers eco-trial eco-place eco-drt eco-route eco-final eco-views eco-own-checks eco-image

eco-src:
	@scripts/stage eco-src eco/make_source.sh $(wildcard eco/*.patch) rtl tb model tests constraints flow scripts design.json Makefile -- \
	  eco/make_source.sh $(ECO_SRC)

eco-synth: eco-src
	@scripts/stage eco-synth $(STAMPS)/eco-src -- \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) NUM_CORES=$(NUM_CORES) synth

eco-logic: setup
	@scripts/stage eco-logic $(STAMPS)/setup eco/eco1_logic.v eco/eco1_map.ys -- \
	  sh -c 'mkdir -p $(ECO_DIR) && yosys -q -l $(ECO_DIR)/eco1_map.log -s eco/eco1_map.ys'

eco-registers: synth eco-synth
	@scripts/stage eco-registers $(RESULTS)/1_2_yosys.v $(ECO_SYNTH) eco/registers.txt eco/compare_registers.py -- \
	  $(ECO_COMPARE) --gold $(RESULTS)/1_2_yosys.v --gate $(ECO_SYNTH) --expected eco/registers.txt \
	  --work $(ECO_DIR)/registers --report $(ECO_DIR)/registers.rpt

# The edits alone on 1.0's synthesized database, compared with the new synthesis
eco-trial: eco-registers eco-logic
	mkdir -p $(ECO_DIR)/trial
	ECO_MODE=netlist ECO_START_ODB=$(RESULTS)/1_synth.odb ECO_PATCH_JSON=$(ECO_DIR)/eco1_logic.json \
	ECO_REGISTERS=eco/registers.txt ECO_OUT_ODB=$(ECO_DIR)/trial/edited.odb ECO_NETLIST=$(ECO_DIR)/trial/edited.v \
	ECO_REPORT=$(ECO_DIR)/trial/eco.rpt ECO_PICK_DRIVERS="$(ECO_PICK_DRIVERS)" \
	ECO_CHECK="$(ECO_COMPARE) --gold $(ECO_SYNTH) --gate $(ECO_DIR)/trial/edited.v --expected /dev/null --work $(ECO_DIR)/trial/check --report $(ECO_DIR)/trial/check.rpt" \
	  openroad -no_init -exit -threads 4 eco/eco1.tcl

# Edits, placement and repair, incremental global routing: the placed ECO database
eco-place: final eco-registers eco-logic
	@scripts/stage eco-place $(STAMPS)/final $(ECO_SYNTH) eco/registers.txt $(ECO_DIR)/eco1_logic.json eco/eco1.tcl eco/eco1_layout.tcl \
	  eco/compare_registers.py flow/config.mk flow/fastroute.tcl flow/pre_global_route.tcl $(SDC) -- \
	  sh -c 'mkdir -p $(ECO_RESULTS) $(ECO_DIR) && \
	  ECO_MODE=layout ECO_START_ODB=$(RESULTS)/6_final.odb ECO_START_SPEF=$(RESULTS)/6_final.spef \
	  ECO_PATCH_JSON=$(ECO_DIR)/eco1_logic.json ECO_REGISTERS=eco/registers.txt ECO_OUT_ODB=$(ECO_RESULTS)/5_1_eco1_grt.odb \
	  ECO_NETLIST=$(ECO_DIR)/edited.v ECO_REPORT=$(ECO_REPORTS)/eco1.rpt ECO_PICK_DRIVERS="$(ECO_PICK_DRIVERS)" \
	  ECO_CHECK="$(ECO_COMPARE) --gold $(ECO_SYNTH) --gate $(ECO_DIR)/edited.v --expected /dev/null --ignore-pins SE,SI --ignore-ports scan_out --work $(ECO_DIR)/check --report $(ECO_DIR)/check.rpt" \
	  $(ECO1_SETTINGS) $(ORFS_ECO) run RUN_SCRIPT=eco/eco1.tcl RUN_LOG_NAME_STEM=5_1_eco1'

# Detailed routing of the changed nets, in a session of its own
eco-drt: eco-place
	@scripts/stage eco-drt $(STAMPS)/eco-place $(STAMPS)/final eco/eco1_route.tcl eco/eco1_free_nets.tcl -- \
	  sh -c 'ECO_GRT_ODB=$(ECO_RESULTS)/5_1_eco1_grt.odb ECO_ROUTED_ODB=$(ECO_RESULTS)/5_2_eco1_route.odb \
	  ECO_START_ODB=$(RESULTS)/6_final.odb ECO_PREP_ODB=$(ECO_RESULTS)/5_1_eco1_prep.odb \
	  $(ORFS_ECO) run RUN_SCRIPT=eco/eco1_route.tcl RUN_LOG_NAME_STEM=5_2_eco1_route'

# Timing on extracted wires, fill cells: the variant's route stage database
eco-route: eco-drt
	@scripts/stage eco-route $(STAMPS)/eco-drt eco/eco1_finish.tcl flow/extract.tcl $(SDC) -- \
	  sh -c 'cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && ECO_ROUTED_ODB=$(ECO_RESULTS)/5_2_eco1_route.odb \
	  ECO_OUT_ODB=$(ECO_RESULTS)/5_route.odb ECO_SPEF=$(ECO_RESULTS)/5_2_eco1_route.spef \
	  $(ORFS_ECO) run RUN_SCRIPT=eco/eco1_finish.tcl RUN_LOG_NAME_STEM=5_3_eco1_finish'

# Metal fill, the final stage's report and threshold swaps (flow/final_eco.tcl), GDS
eco-final: eco-route
	@scripts/stage eco-final $(STAMPS)/eco-route flow/config.mk flow/pre_final.tcl flow/final_eco.tcl flow/extract.tcl -- \
	  $(ORFS_ECO) $(FINAL_ECO_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

eco-views: eco-final
	$(MAKE) --no-print-directory views RESULTS=$(ECO_RESULTS) VIEWS=build/views_eco1

eco-own-checks: eco-final
	@failed=0; \
	$(MAKE) --no-print-directory check-macros RESULTS=$(dir $(ECO_SYNTH)) || failed=1; \
	$(MAKE) --no-print-directory check-clocks CLOCK_ODB=$(ECO_RESULTS)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory check-m7 ROUTED_ODB=$(ECO_RESULTS)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory check-utilisation FINAL_ODB=$(ECO_RESULTS)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_RESULTS)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) fourstate || failed=1; \
	exit $$failed

eco-image:
	$(MAKE) --no-print-directory image IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_OUT=runs/eco1_latest.png \
	  IMAGE_TITLE="sundew_enc release 1.1 (ECO 1), 6_final.odb"

include tests/fourstate/fourstate.mk tests/scan/scan.mk tests/checks/checks.mk flow/views.mk

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS)
