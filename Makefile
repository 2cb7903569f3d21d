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

.PHONY: all setup synth floorplan place cts equiv-cts grt route final signoff own-checks check check-macros check-floorplan slvt power-sources image clean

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
# HEADER_SRAM_CLOCK_DELAY buffers (BUFx2, about 15 ps each at SS) take that much of the header-cache
# macros' clock lead back for their address pins (flow/post_cts.tcl, run record rel8).
CTS_SETTINGS = CTS_LEAF_SLEW_LIMIT=40 CTS_LEAF_SPLITS=3 HEADER_SRAM_CLOCK_DELAY=4

cts: place
	@scripts/stage cts $(STAMPS)/place flow/config.mk $(CTS_TCL) $(SDC) -- \
	  $(ORFS) $(LATE_REPAIR) $(CTS_SETTINGS) do-cts

# Sign-off's equivalence check on the tree stage's database (scripts/equiv_cts), before routing
equiv-cts: cts
	@scripts/stage equiv-cts $(STAMPS)/cts scripts/equiv_cts signoff/sundew_enc.toml -- \
	  scripts/equiv_cts $(WORK)

# Global routing with its repair, then detailed routing with the ECO (flow/eco.tcl) after the
# router's last pass in the same session, timed on extracted wires: clk_axi balance, port buffers,
# slew, setup and hold repair, then incremental global and detailed routing. The fill stage follows.
# The ECO's margins and limits go on the command line, so that the stage's stamp covers them.
# Setup margin: the ECO repairs its changed nets on placement estimates, and routing them took the
# worst endpoint 13.4 ps lower in run route-f (+5.9 to -7.5 ps) and 23.6 ps lower in route-i (+4.6
# to -19.0 ps, a macro address pin); the margin is set above the larger gap.
ECO_SETTINGS = ECO_CLOCK_GAP=10 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=5 \
  ECO_SKIP_DETAILED_ROUTE=0

grt: cts equiv-cts
	@scripts/stage grt $(STAMPS)/cts flow/config.mk flow/fastroute.tcl flow/pre_global_route.tcl $(SDC) -- \
	  $(ORFS) $(LATE_REPAIR) do-5_1_grt

route: grt
	@scripts/stage route $(STAMPS)/grt flow/config.mk flow/pre_detail_route.tcl flow/post_detail_route.tcl \
	  flow/eco.tcl flow/extract.tcl $(SDC) -- \
	  $(ORFS) $(LATE_REPAIR) $(ECO_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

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

signoff: final
	$(MAKE) --no-print-directory views
	status=0; signoff run signoff/sundew_enc.toml || status=1; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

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

include tests/fourstate/fourstate.mk tests/scan/scan.mk tests/checks/checks.mk flow/views.mk

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS)
