# Sundew-ENC

Sundew-ENC is the egress encapsulation and outer-fragmentation slice of a carrier switch chip.
It takes packets from the traffic manager on a 512-bit stream channelized across four subports, looks up each packet's tunnel, puts a stacked outer header from a template in front of it, cuts packets over the path MTU into IP fragments with regenerated headers, and sends them to the MAC.
The block is one flat level, `sundew_enc`, with 12 SRAM macros (eight `fakeram_256x128` for the header cache, four `fakeregfile_128x64` for the tunnel table), closed in ASAP7 at 1.0 GHz and replicated 32 times on the chip.

![routed layout](runs/final_latest.png)

## Status

**Not signed off.** The last sign-off reads `SIGNOFF OPEN sundew_enc (not signed off): 26 passed; open: ir, clocks`; each open check has its row in `signoff/pending`.

The best routed database is run route-i: the route stage with the inputs of commit d445fa7 (the stages before it taken up to date from run cts-next, same inputs), and the final stage and the whole sign-off at commit 79e1b87 on branch `route-i` (commit 83d1955 with the final ECO's slew change, which main carries as commit 3858136, and the pending rows and record of main).
`make signoff` there runs the views, `signoff run signoff/sundew_enc.toml --record` and the own checks.
Its figures in the table below are those of that sign-off; the previous sign-off of the same route stage, with the ECO of commit 83d1955, read the same timing and is the record in `runs/signoff.csv` until this one replaces it (record `runs/route-i.rst`).

Closed on route-i: routing (0 violations), DRC (126 windows), LVS, equivalence, gate-level simulation, power (49.9 mW at the workload), setup (+3.8 ps at SS) and hold (+0.5 ps at FF) after the final stage's routing-free ECO, slew, capacitance, port skew and the clk_axi balance (+5.4 ps), and every own check.

Open, with cause and state:

- `ir` (passes in rel7, no longer pending): on route-i static IR at the workload read 3.52% on VSS (24.6 mV at the die's west edge) against 3%; VDD passes at 2.96%. West of the first reserved M7 band the rails ran 8.4 um (VDD) and 12.4 um (VSS) to their first strap with a stack at that end alone, under the `tm_*` input buffers and the input register's clock leaves. A narrow M9 strap of each net at the west edge and a VDD one at the east edge (commit dabf500) bring our own analysis on route-i's database from 12.9 to 5.1 mV at that pin, and sign-off's IR check on a copy of route-i's database with the new grid (placement and routes unchanged) reads VSS 2.04% and VDD 2.29% (record `ir-edge`). Run rel7 (flow of commit c95a8f6, sign-off from a clone at ff443eb) has the grid routed: sign-off's ir check passes there at VSS 2.03% and VDD 2.29%, and slack, electrical, drc, lvs, gatesim, equiv and power pass too (record `rel7`); routing passes too, and its clocks check had not reported when this was written, so ir leaves the pending list and rel7 is not yet a whole sign-off.
- `clocks`: one register clock leaf of 21 flops reads 62.8 ps at TT against 60 ps after the final ECO made its driver SLVT (64.4 ps before). Leaf nets route on the signal layers, and this one, routed on M1 to M4, reads 1.34 times the tree stage's estimate, against 1.02 for the median leaf (record `route-i`). The tree stage now splits a register clock net whose estimate is over 40 ps at SS (commit 894c696, record `cts-leaves`); in run rel7 it took the worst register clock pin on the estimate from 80.6 to 38.6 ps with four buffers, and sign-off's equivalence check passed on that tree database. Its review (R5.32 to R5.35) found that its own legalisation ran while the SRAM channels were blocked; that is fixed (commit 379b641), rel7's tree stage ran again with it (38.6 ps, equivalence 6 of 6), and rel7 with the split has been routed (record `rel7`) but not yet judged by sign-off.

A whole `make signoff` from an empty `build/` does not fit one working session on this machine (route stage 6 h 12 min on 12 threads in route-i, final stage 25 min, sign-off and own checks about 1 h 30 min), so a run goes on across sessions from its stage stamps.
No release 1.0 has been made, since the block is not signed off.

Figures name their run: route-b (RTL freeze commit 0760e8e, flow of commit 919fef8), route-f (clean clone, inputs of commit 452c37e), route-g (clean clone, inputs of commit e097170; sign-off on the router's own database), route-i (as above), final-eco (trials of commit 3ccb20f), ir-edge (commit dabf500 on route-i's database), cts-skew, ir-stacks and cts-next (tree stage and global routing, commits b93999e and 87bd79b). Records are in `runs/`.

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
| latency, start beat in to first beat out | at most 12 cycles | 9 cycles | bench `test=latency` (fails over 12), sign-off record of route-i |
| output throughput | one 64-byte beat a cycle | 100% at SKID_DEPTH 5 (94% at 4) | bench `test=workload` (fails below 100), sign-off record of route-i |
| function of the final netlist | as the RTL | equal: sign-off equiv, rtl and gatesim pass | route-i |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | +3.8 ps setup on 50,147 endpoints after the final ECO (-19.0 ps on 3 before it) | route-i, sign-off slack |
| hold, FF, 10 ps | met | +0.5 ps (-3.8 ps on 1 endpoint before the final ECO) | route-i, sign-off slack |
| routing | clean | router 0 violations (3 h 0 min, peak 35.4 GB); the ECO's router 0 (1 h 48 min, peak 41.7 GB); sign-off routing passes | route-i |
| DRC | clean | passes (126 of 630 windows) | route-i |
| LVS | clean | passes | route-i |
| static IR drop | at most 3% per rail | VSS 2.03%, VDD 2.29% at the bench's 49.8 mW with the edge straps (route-i without them: VSS 3.52%, VDD 2.96%) | rel7, sign-off ir; route-i; ir-edge |
| slew, capacitance | 320 ps | 0 pins over after the final ECO (1 pin at 332.5 ps before) | route-i, sign-off electrical |
| register clock pin slew | at most 60 ps at TT | 62.8 ps on 8 pins of one leaf | route-i, sign-off clocks |
| clk port skew | at most 50 ps | passes | route-i, sign-off clocks |
| clk_axi against clk | within 20 ps | +5.4 ps | route-i, own clock check |
| SRAM clock lead | at most 150 ps (header cache), 80 ps (tunnel table) | 72.6 to 103.6 ps (two header-cache leaves slowed by the final ECO), 12.7 to 20.3 ps | route-i, own clock check |
| power | | 49.9 mW at the bench's workload | route-i, sign-off power |
| outline | die at most 59,720 um2 | 298.08 x 200.34 um, 59,717 um2 | route-i |
| M7 reservation, SLVT, utilisation, scan shift, four-state reset | own checks | M7 bands 6 of 6; SLVT 1.7%; cells and macros 52.4% of the core; chains 1,614/1,615 and 90, 16 of 16 shift; 19 of 19 | route-i |
| macro list | only shapes of the new release | 8 fakeram_256x128 and 4 fakeregfile_128x64 | CI macro-list test, route-i |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | sign-off coverage |

## Known weaknesses

- The block is not signed off: rel7's whole sign-off has not ended, and its clocks check (one clock leaf's slew in route-i) is still pending (see Status).
- The route stage's ECO repairs on placement estimates, and routing took its worst endpoint 23.6 ps lower in route-i; the margin is now 25 ps (commit 330e5f9), not yet run. Its second router call visits the whole die (1 h 48 min, peak 41.7 GB of the machine's 47 GB in route-i).
- A router started in a fresh session on a routed database routes every net again, so the route stage cannot be cut into resumable pieces, and the final stage's repair is limited to threshold swaps in place, which move no wire.
- The final stage's clock leaf swaps are judged on the data pins of the leaf's sinks; port offsets and the clk_axi balance are not worked out again in the stage, and the own clock check and sign-off judge them afterwards (R5.28).
- The clock net split at the tree stage cuts nine more scan links across clock nets in rel7, which the stage's hold repair has to cover (R5.34), moves the arrivals below a split tree net by up to 23 ps without reporting them again (R5.33), and the 60 ps at TT on routed wires is not yet shown.
- The edge straps and their 683 stacks have not seen routing or the kit's deck; 130 of route-i's routed signal shapes lie where they go, most of them `tm_*` and `mac_data` routes at the die edges.
- 306 SRAM channel rail ends stay without a stack of their own; the M8 mesh keeps openings that break the kit rules M8.S.6, M8.S.8 and M8.W.2, which sign-off does not judge (R5.13), and two cases that this floorplan does not reach could draw short pieces (R5.14, R5.15).
- The port register step after the tree reads each register's arrival through procedures of sign-off's SDC library that are not its documented interface, so a new version of that library can stop the tree stage.
- CI (`bash .ci/run`) took 34 to 43 min on this kind of machine, against about 20 min asked for; placement alone is about 26 min of it (global placement 15.5 min, whose routability loop runs all 11 of its iterations without reaching its target). CI now runs the RTL-only steps beside the flow, the checks on the placed database side by side and the flow on every core; a trial beside a routing run took 37.6 min, so its unloaded time is not measured yet.
- Hand-off views were built from route-i and read back (`runs/views-route-i.rst`); route-i is not signed off, so they are not a release.
- Mutant survivors that no port-level test sees are explained in `doc/verification.rst` (default draw 28 of 30 and 18 of 20 in control logic caught; `--seed 2` 29 of 30 and 20 of 20 after the bench's long packets in the offset sweep).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block off.
It also uses Yosys (with `read_slang`), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout, all from the machine's installation, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Running

- Tests (what CI runs): `bash .ci/run`
- Front-end sign-off: `signoff run signoff/sundew_enc.toml --only lock,design,bench`
- Flow: `make NUM_CORES=12` (synthesis to GDS; on the present machine the route stage alone took 6 h 12 min on 12 threads in route-i (global routing 40 min, the router 3 h, the ECO with its router about 2 h), and the stages before it about 1 h; up to about 42 GB); `make place` and the other stage targets stop earlier; `build/` should be a link to a cache folder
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
