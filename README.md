# Sundew-ENC

Sundew-ENC is the egress encapsulation and outer-fragmentation slice of a carrier switch chip.
It takes packets from the traffic manager on a 512-bit stream channelized across four subports, looks up each packet's tunnel, puts a stacked outer header from a template in front of it, cuts packets over the path MTU into IP fragments with regenerated headers, and sends them to the MAC.
The block is one flat level, `sundew_enc`, with 12 SRAM macros (eight `fakeram_256x128` for the header cache, four `fakeregfile_128x64` for the tunnel table), closed in ASAP7 at 1.0 GHz and replicated 32 times on the chip.

![routed layout](runs/final_latest.png)

## Status

**Not signed off.**
The full-size block goes from RTL to a routed GDS with one `make NUM_CORES=12 signoff`; each stage keeps its database, and a stopped run goes on from the last finished stage.
The last run that reached a routed database, route-g (clean clone, every stage with the inputs of commit e097170), carried the fixes for the two faults that kept route-f from being a hand-off:

- The scan re-stitch fault (design review R5.16) is fixed, and `make equiv-cts` now runs sign-off's equivalence check on the tree stage before routing. In route-g it passed there, and sign-off's equiv, rtl and gatesim passed on the routed database.
- The cause of route-f's routing, DRC and LVS faults (R5.17) was found: the ECO ran `extract_parasitics` in the route session, and extraction re-encodes every routed wire and drops the router's patches (212,620 patches in route-f's router database, 1,262 after one extraction). Extraction now runs in a session of its own on a written copy (`flow/extract.tcl`).

Route-g's router reached 0 violations (1 h 55 min, peak 33.1 GB), and the ECO in the route session repaired setup to +15.2 ps and hold to +5.1 ps on its estimates and routed clean, but the stage then stopped on a Tcl name clash in the ECO's new port slew step, and the ECO's routed result was lost (fixed in commit 27d554f, not rerun).
The router's own database was therefore filled, streamed and judged by the whole sign-off in a scratch folder: routing, DRC (126 windows), LVS, equiv, rtl, gatesim and power (49.6 mW at the workload) pass there; slack, electrical and clocks fail because that database has no ECO, and static IR at the workload reads 3.94% on VDD and 3.18% on VSS against 3%.
Every open item is a row in `signoff/pending` with its figure and cause.

Since route-g, the two open layout faults that the ECO cannot reach have changes at their cause, judged so far only up to global routing (records `cts-skew`, `ir-stacks` and `cts-next`, the last with both changes and the fixes of design review R5.18 to R5.21 at commit 87bd79b, through global routing with no overflow and the router's first pass with access to every pin):

- Port skew: after the tree, the port registers of clk are grouped below their clock gate, and an early group gets a chain of buffers below the gate. The worst port register on estimated wires went from 48.9 ps ahead of the mean to within 26.5 to 30.1 ps of it, against the 50 ps bound that sign-off applies on extracted wires.
- Static IR: the rails in the SRAM channels had one stack each, 10 um from the clock leaf buffers at their far end. A stack at each rail end beside a strap brings OpenROAD's own analysis after the tree from 3.73% (VDD) and 2.97% (VSS) to 2.25% and 2.15%, with the clock cells at their own power (that analysis read 3.73% where sign-off read 3.94% on route-g).

Run route-h (clean clone of commit 7c4ff6b, for the ECO after its fixes) was stopped in the router's second pass, because this machine runs the router at about half route-g's speed.
Run route-i (`make NUM_CORES=12 signoff` in a clone of commit d445fa7, its stages before routing taken up to date from cts-next's work folder with the same inputs) is the first routed run with the port register step, the end stacks and the ECO's fixes.
Its router ended at 0 violations after 3 h 0 min (peak 35.4 GB). On the router's extracted wires, before the ECO, setup read -32.3 ps, hold -12.9 ps and clk_axi +42.5 ps; the ECO in the route session brought them to +4.6 ps, +5.1 ps and +4.3 ps on its estimates and was routing its changes when this README was last written (record `runs/route-i.rst`).
Sign-off on route-i (after the final stage and views): 24 checks pass, routing, DRC, LVS, equivalence, gatesim and power among them; ir, slack (setup -19.0 ps), clocks, electrical and record stay open under their pending rows (record `runs/route-i.rst`).
The final stage now ends with a timing repair that needs no router: a cell on a failing path moves to another threshold flavour in place, whose layout differs only in its implant layers (`flow/final_eco.tcl`, record `final-eco`, design review R5.22 to R5.26). It has run on the flow's small example design and on global routing estimates of the block, not yet on the block's extracted wires.

Figures name their run: route-b (RTL freeze commit 0760e8e, flow of commit 919fef8), route-e (commit 146a3ef through routing, no ECO), route-f (clean clone, inputs of commit 452c37e, whole `make signoff`), route-g (clean clone, inputs of commit e097170; route stage stopped after the ECO's router, sign-off on the router's own database), route-h (clean clone of commit 7c4ff6b, stopped in the router), route-i (commit d445fa7 through the route stage with the stages before it from cts-next, commit 3ccb20f for the final stage), final-eco (trials of commit 3ccb20f), ir-grid (commit 393c9f2), grid-drc (commit 3d570ff), cts-skew and ir-stacks (the tree stage of route-h with each change, commit b93999e) and cts-next (commit 87bd79b with the IR script of commit 331925d, through global routing and the router's first pass). Records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 0760e8e, and no RTL change was needed since.
Measured on that RTL (run place-6): 106,510 synthesized cells, a standard-cell area of 16,328 um2 after scan (every flop counted as its scan flop) and 12,359 um2 of macros, so 50% utilisation at 1.5:1 gives a core of 293.76 x 196.02 um and a die of 298.08 x 200.34 um (59,717 um2, locked at 59,720 um2).
The floorplan takes these as fixed figures (`CORE_WIDTH_FIXED`, `CORE_HEIGHT_FIXED` in `flow/config.mk`).

## Size

The specification estimated about 49,000 placed cells.
The block has 106,510 synthesized cells at `SKID_DEPTH` 5, the smallest depth that keeps one beat a cycle (94% at 4), because the skid queues, header builder, merge and rotator are several times the estimate (`runs/skid_depth.rst`, `doc/plan.rst`).
It is neither padded nor cut to reach 49,000.
The locked size setting `cells = 98000`, twice the estimate, is met with the check's 1.5 allowance.

## Results

| target | specification | measured | run |
|---|---|---|---|
| latency, start beat in to first beat out | at most 12 cycles | 9 cycles | bench `test=latency` (fails over 12), sign-off record of route-f |
| output throughput | one 64-byte beat a cycle | 100% at SKID_DEPTH 5 (94% at 4) | bench `test=workload` (fails below 100), sign-off record of route-f |
| function of the final netlist | as the RTL | equal: sign-off equiv, rtl and gatesim pass on the router's own database | route-g |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | route-f after its ECO: -7.5 ps on 1 of 50,147 endpoints; route-g without the ECO: -25.8 ps on 87 (the ECO's result was lost) | route-f, route-g, sign-off slack |
| hold, FF, 10 ps | met | route-f after its ECO: met; route-g without the ECO: -8.9 ps on 35 endpoints | route-f, route-g, sign-off slack |
| routing | clean | router 0 violations after 6 passes (1 h 55 min, peak 33.1 GB); sign-off routing passes on the router's own database | route-g |
| DRC | clean | passes on the router's own database (126 of 630 windows); the grid passes (grid-drc) | route-g, grid-drc |
| LVS | clean | passes on the router's own database | route-g |
| static IR drop | at most 3% per rail | sign-off: VDD 3.94%, VSS 3.18% at the bench's workload, worst at SRAM clock leaf buffers beside the tunnel-table macros; with the rail end stacks, OpenROAD's analysis after the tree reads 2.25% and 2.15% (not yet sign-off's figure) | route-g, sign-off ir; cts-next |
| slew | 320 ps | route-f after its ECO: 1 pin (`mac_data[511]`, 334.4 ps; the ECO now sizes its buffer, 273.4 ps in route-g's ECO before its router); route-g without the ECO: 106 pins at SS | route-f, route-g |
| clk port skew | at most 50 ps | sign-off: 59.6 ps at SS in route-g (253 of 1,132 port registers, most of them the tm_data input registers on a gated clock that arrives early); with the port register step, 26.5 ps on estimated wires after the tree (extraction added about 11 ps in route-g) | route-g, sign-off clocks; cts-next |
| clk_axi against clk | within 20 ps | route-f after its ECO: +1.7 ps; route-g without the ECO: +33.8 ps | route-f, route-g, own clock check |
| hold buffers on scan links | | 2,731 after the tree (17,915 in route-b) | route-f |
| outline | die at most 59,720 um2 | 298.08 x 200.34 um, 59,717 um2 | route-f |
| M7 reservation, SLVT, utilisation, scan shift, four-state reset | own checks | M7 bands 6 of 6; SLVT 1.6%; cells and macros 52.3% of the core; chains 1,614/1,615 and 90, 16 of 16 shift; 19 of 19 | route-g |
| macro list | only shapes of the new release | 8 fakeram_256x128 and 4 fakeregfile_128x64 | CI macro-list test, route-f |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | sign-off coverage |

## Known weaknesses

- No routed database has both the ECO and a sign-off that judges its routing: route-f's ECO result broke routing, DRC and LVS (cause fixed, R5.17), and route-g's was lost to the name clash (fixed in commit 27d554f). The ECO's router call after the fix has not been judged by sign-off's routing and DRC checks yet.
- The ECO's second router call still visits the whole die in its first pass (12,841 violations, 28 min in route-g) and takes the session to 39.4 GB, 8 GB under the machine's 48 GB (R5.10). The extraction fix did not shorten it.
- If the route stage fails after the router, its two hours are lost except `5_2_route_router.odb`, and the ECO's routed database is not kept; route-g lost 1 h 7 min of ECO routing that way.
- Static IR at the workload is over the 3% bound on both rails in route-g (VDD 3.94%, VSS 3.18%). The cause (one stack on each SRAM channel rail, far from the clock leaf buffers) is fixed by the rail end stacks, judged only by OpenROAD's analysis after the tree (2.25%, 2.15%); 306 channel rail ends stay without a stack of their own, and the kit's deck and the router have not seen the new stacks (223 or more stand within 1 um of a macro pin on its M4 track).
- clk port skew at SS is over its bound in route-g (59.6 ps). The port register step after the tree brings every port register within 30 ps on estimated wires, but extraction moved the gated input registers about 11 ps further in route-g, the ECO does not rebalance them on extracted wires, and the step warns rather than stops when a group stays outside 30 ps (R5.20). It reads each register's arrival through procedures of sign-off's SDC library (`/opt/signoff/sdc.tcl`) that are not its documented interface, so a new version of that library can stop the tree stage.
- CI (`bash .ci/run`) took 36 min on the present machine (41 min beside route-i's router), about 20 min on the earlier one; most of it is synthesis and global placement.
- A whole `make signoff` takes longer than one working session on the present machine: in route-i the route stage alone took over 5 h on 12 threads (router 3 h 0 min, peak 35.4 GB; the ECO's router about 2 h at up to about 39 GB), so a run from an empty `build/` has to go on across sessions from its stage stamps. The ECO's second router call still visits the whole die, and a router started in a fresh session routes every net again (record `final-eco`), so the route stage cannot be cut into resumable pieces without that cost.
- The M8 mesh keeps openings that break the kit rules M8.S.6, M8.S.8 and M8.W.2, which sign-off does not judge (R5.13), and two cases that this floorplan does not reach could draw short pieces (R5.14, R5.15).
- The header-cache SRAMs are clocked 96 to 108 ps ahead of their earliest read register, within the clock check's 150 ps; the address path's share of that lead is not yet judged (R5.2).
- Hand-off views were last built and read back on route-f (`runs/views-route-f.rst`), a database that is not a hand-off; none were built from route-g.
- Mutant survivors that no port-level test sees are explained in `doc/verification.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block off.
It also uses Yosys (with `read_slang`), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout, all from the machine's installation, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Running

- Tests (what CI runs): `bash .ci/run`
- Front-end sign-off: `signoff run signoff/sundew_enc.toml --only lock,design,bench`
- Flow: `make NUM_CORES=12` (synthesis to GDS; on the present machine the route stage alone takes over 5 h on 12 threads in route-i (global routing 40 min, the router 3 h, the ECO with its router about 2 h), and the stages before it about 1 h; up to about 41 GB); `make place` and the other stage targets stop earlier; `build/` should be a link to a cache folder
- Whole sign-off and the own checks: `make NUM_CORES=12 signoff` (views, `signoff run signoff/sundew_enc.toml`, then `make own-checks`); hand-off views alone: `make views`, read back by `make check-views`
- Own checks: `make fourstate`, `make scan-shift`, `make check-clocks`, `make check-m7`, `make check-utilisation`, `make check-fail-once`

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` the behavioural models of the two macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (func, shift) and for the flow |
| `flow/`, `scripts/` | ORFS configuration and hook scripts, kit set-up, the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | specification (`plan.rst`), interface, pipeline, control, verification, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
