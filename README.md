# Sundew-ENC

Sundew-ENC is the egress encapsulation and outer-fragmentation slice of a carrier switch chip.
It takes packets from the traffic manager on a 512-bit stream channelized across four subports, looks up each packet's tunnel, puts a stacked outer header from a template in front of it, cuts packets over the path MTU into IP fragments with regenerated headers, and sends them to the MAC.
The block is one flat level, `sundew_enc`, with 12 SRAM macros (eight `fakeram_256x128` for the header cache, four `fakeregfile_128x64` for the tunnel table), closed in ASAP7 at 1.0 GHz and replicated 32 times on the chip.

![routed layout](runs/final_latest.png)

## Status

**Signed off: `SIGNOFF PASS sundew_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`** on run rel7, and every own check passes.
`signoff/pending` is empty.

Run rel7 is the flow of commit c95a8f6 in a clean clone with an empty `build/`, made stage by stage over several working sessions, since the whole chain does not fit one (route stage 6 h 25 min, record `runs/rel7.rst`).
The clone was then moved forward to later commits of main that change only documents, CI, the testbench and the pending list, so no stage ran again (`make signoff` at commit 2b74019 printed every stage up to date).
The stage stamps show that rel7 was not one chain on 12 threads: synthesis ran on 8 threads, the floorplan, placement and tree stages on 6, and the route and final stages on 12.
The kit set-up and the tree-stage equivalence check record no count, because their commands do not take `NUM_CORES`.
A later chain of `make NUM_CORES=12 signoff` at commit d092813, from an empty `build/` and on 12 threads throughout, reproduced rel7 from synthesis to global routing.
Its tree stage split the same four clock nets (worst register clock-pin slew 38.6 ps), put clk_axi 6.7 ps after clk with 19 buffers, inserted 3,582 hold buffers and passed equivalence 6 of 6 on the tree database, and its global routing gave rel7's resource table with no overflow and 93 hold buffers.
That chain was stopped in detailed routing, because the whole chain (about 9.5 h) does not fit one working session, so routing, the final stage and sign-off were not run again.
The sign-off runs of rel7, all in its clone:

- `make NUM_CORES=12 signoff` at commit 2b74019: views, `signoff run signoff/sundew_enc.toml` and the own checks. Every check passed except the pending list's own item, since the clocks row had nothing failing under it (`SIGNOFF FAIL ... failed: clocks`, item `pending/*`); the own checks passed 18, 6, 3, 2, 16 and 19 of 19 items (clocks, M7 bands, utilisation, SLVT, scan shift, four-state).
- `signoff run signoff/sundew_enc.toml --record` at commit 4048791, with the row removed: `SIGNOFF PASS`, figures in `runs/signoff.csv`.
- `signoff run signoff/sundew_enc.toml --release` at commit 4048791 with that record (committed as d48b4b7): `SIGNOFF PASS sundew_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, every recorded figure equal to the record and the goals met (latency 9 of at most 12 cycles, throughput 100%, die 59,717 of at most 59,720 um2).

**Release 1.0** is commit e036fc7, backed by run rel7 and its release sign-off above.
At that commit `make NUM_CORES=12 final` in the rel7 clone printed every stage up to date.
Its flow inputs are those of commit c95a8f6, and the commits since change only documents, CI, the testbench, the pending list, the record and a Makefile hook that is empty for the flow (`CI_PLACE_SETTINGS`, which leaves every stage hash as it was).
The hand-off views are built by `make views` from the routed database into `build/` and are not committed (record `runs/views-rel7.rst`).

## Release 1.1 (ECO 1): the outer DF flag

Release 1.1 makes TUNNEL[t].CONFIG bit 28 into SET_DF, so that an outer IPv4 packet sent whole carries DF (flags and offset 0x4000, checksum covering it), and moves the ID to 0x53450002 (`doc/interface.rst`).
It is a functional ECO on release 1.0, which stays as it is: `eco/*.patch` change RTL, model and benches in a copy of the tree (`make eco-src`), the copy is synthesised as 1.0 was (`make eco-synth`), `eco/compare_registers.py` holds the two netlists to the list of changed registers in `eco/registers.txt` (50 changed, 43 new), and `eco/eco1.tcl` makes the change as named edits on rel7's routed database in a flow variant of its own (`eco1`).
Its sign-off configuration is `signoff/sundew_enc_eco1.toml` with the locked `signoff/sundew_enc_eco1.limits.toml` (1.0's limits), a `[frozen]` table against rel7's database and the ECO's own goals.
The record of the ECO's runs is `runs/eco1.rst`.

State: **not signed off.** Release 1.1 does not exist yet, and release 1.0 (commit e036fc7, run rel7) is the block that is handed off.
The ECO stands at its detailed routing: the edits on rel7's database pass the register comparison against the new synthesis (0 registers differ), and repair before routing ends at setup +10.2 ps and hold +5.0 ps on estimated wires.
Detailed routing of the ECO took four router calls (`runs/eco1.rst`).
The one in the editing session ran toward the memory limit and was stopped.
Try 7 stopped in its third pass on two SE pins without an access point (DRT-1231).
Try 8 held 319 M1 and about 475 M2 spacing markers through every pass: release 1.0's kept clock wires are next to the supply rails at the layers' own spacing, and the router held them to the clock tree's double-spacing rule. It was stopped after its fourth pass (811 markers).
Try 9 took that rule off the kept clock wires, and the rail markers were gone. It left 173 markers, all within 0.5 um of new cells, since it no longer freed the kept wires there.
Try 10 (commit 55047c6) freed those wires again, with the rule off (`eco/eco1_free_nets.tcl`). Its router ended with 0 violations after seven passes (1 h 16 min, 32.3 GB peak), and its database was written.
On its extracted wires (`make eco-route`), setup at SS misses by 94.3 ps at 582 endpoints, all in the header builder, and hold at FF holds by 3.2 ps (`runs/eco1.rst`). The cause was read on the worst path: the patch cell `eco1_lane22_1` stands about 50 um from its driver, a critical SDFHx1 output, whose load grows from 4.1 to 17.7 fF. The repair before routing timed that net with release 1.0's extracted wire, read after the edits, and so missed it (checked in a scratch session: +15.5 ps on that path). The final stage (`make eco-final`) wrote the ECO's `6_final.odb` and GDS; its threshold swaps brought setup at SS to -52.6 ps at 381 endpoints (hold +3.2 ps at FF). On that database a partial sign-off (`--only routing,frozen,goals,placement`) passes routing, frozen and placement, and meets the ECO's own goals, and the own checks pass (`runs/eco1.rst`). The fix for the long patch wire, a repair on the extracted wires with incremental routing (design review R6.3), a full sign-off of the ECO database and its views are still to come.

| target | specification | release 1.0 (rel7) | release 1.1 so far | source of the 1.1 figure |
|---|---|---|---|---|
| function | as specified | bench 10 of 10 runs | bench 11 of 11 runs (`test=set_df` added), 15 of 15 items | `signoff run signoff/sundew_enc_eco1.toml --only lock,design,bench` |
| latency | at most 12 cycles | 9 | 9 | bench FIGURE line |
| throughput | one beat a cycle | 100% | 100% | bench FIGURE line |
| coverage | 90% lines and branches | 100%, 99.3% | 3 of 3 items pass | `--only coverage,mutants` on the ECO configuration |
| mutants | | 28 of 30, 18 of 20 | 2 of 2 items pass, same survivors as 1.0 | same run |
| registers changed | as listed | | 50 changed, 43 new, as `eco/registers.txt` | `make eco-registers` |
| edited netlist against new synthesis | equal | | 0 registers differ | `make eco-place` (comparison in the script) |
| setup at SS, hold at FF | met | +6.9 ps, +3.4 ps (sign-off) | +10.2 ps, +5.0 ps on placement estimates before routing; on the routed, extracted wires of try 10 -94.3 ps (582 endpoints, header builder), +3.2 ps; after the final stage's swaps -52.6 ps (381 endpoints), +3.2 ps | `make eco-place`, `make eco-route`, `make eco-final` |
| routing | clean | 0 violations | router: 0 violations after seven passes (try 10, 1 h 16 min, 32.3 GB peak); sign-off routing passes on the final database (partial run) | `make eco-drt`, `signoff run ... --only routing,frozen,goals,placement` |
| frozen table, ECO goals | kept; goals met | | frozen 6 of 6; cells added 333, removed 1, moved 3, nets rerouted 3,441 of at most 3,600 | same partial run |
| own checks | pass | pass | macros, clocks, M7 bands, utilisation, scan shift, four-state: all pass | `make eco-own-checks` |
| sign-off | SIGNOFF PASS | PASS, release bars met | not run | |

![release 1.1 routed by try 10, before fill (make image on 5_2_eco1_route.odb)](runs/eco1_latest.png)

## RTL freeze

The RTL is frozen at commit 0760e8e, and no RTL change was needed since.
Measured on that RTL (run place-6): 106,510 synthesized cells, a standard-cell area of 16,328 um2 after scan (every flop counted as its scan flop) and 12,359 um2 of macros, so 50% utilisation at 1.5:1 gives a core of 293.76 x 196.02 um and a die of 298.08 x 200.34 um (59,717 um2, locked at 59,720 um2).
The floorplan takes these as fixed figures (`CORE_WIDTH_FIXED`, `CORE_HEIGHT_FIXED` in `flow/config.mk`).

## Size

The specification estimated about 49,000 placed cells.
The block has 106,507 synthesized cells (rel7's sign-off) at `SKID_DEPTH` 5, the smallest depth that keeps one beat a cycle (94% at 4), because the skid queues, header builder, merge and rotator are several times the estimate (`runs/skid_depth.rst`, `doc/plan.rst`).
After routing it has 116,158 standard cells without taps and fill (rel7).
It is neither padded nor cut to reach 49,000.
The locked size setting `cells = 98000`, twice the estimate, is met with the check's 1.5 allowance (98,279 cells counted without buffers and ties).

## Results

Every figure is from run rel7 (flow inputs of commit c95a8f6) and its sign-off at commit 4048791 (`--record`), unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| latency, start beat in to first beat out | at most 12 cycles | 9 cycles | bench `test=latency` (fails over 12), sign-off bench and record |
| output throughput | one 64-byte beat a cycle | 100% at SKID_DEPTH 5 (94% at 4) | bench `test=workload` (fails below 100), sign-off record |
| function of the final netlist | as the RTL | equal: sign-off equiv 6/6, rtl 7/7 and gatesim 20/20 pass | sign-off |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | +6.9 ps setup on 101,462 timed endpoints (header register to header builder) | sign-off slack |
| hold, FF, 10 ps | met | +3.4 ps (+10.3 ps at SS) | sign-off slack |
| routing | clean | router 0 violations (3 h 20 min, peak 35.6 GB on 12 threads); the ECO's router 0; sign-off routing 6/6 | rel7 record, sign-off routing |
| DRC | clean | passes (126 of 630 windows; 258 rules) | sign-off drc |
| LVS | clean | passes 7/7 | sign-off lvs |
| static IR drop | at most 3% per rail | VSS 2.03% (14.2 mV), VDD 2.29% (16.0 mV) at the bench's 49.8 mW | sign-off ir |
| slew, capacitance | 320 ps | 0 pins over; worst 309.5 ps at SS | sign-off electrical |
| register clock pin slew | at most 60 ps at TT | 40.2 ps, 0 of 24,307 pins over | sign-off clocks |
| clk port skew | at most 50 ps | 22.1 ps at SS, 16.8 ps at TT, 14.9 ps at FF | sign-off clocks |
| clk_axi against clk | within 20 ps | +8.9 ps | own clock check |
| SRAM clock lead | at most 150 ps (header cache), 80 ps (tunnel table) | 84.0 to 116.5 ps, 9.5 to 16.1 ps | own clock check |
| power | | 49.8 mW at the bench's workload (TT) | sign-off power |
| outline | die at most 59,720 um2 | 298.08 x 200.34 um, 59,717 um2 | sign-off record |
| M7 reservation, SLVT, utilisation, scan shift, four-state reset | own checks | M7 bands 6 of 6; SLVT 1.6%; cell count +9.3% and area +9.5% from the floorplan's netlist; chains 1,614/1,615 and 90, 16 of 16 shift; 19 of 19 | own checks in `make signoff` |
| macro list | only shapes of the new release | 8 fakeram_256x128 and 4 fakeregfile_128x64 | CI macro-list test, sign-off macros |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | sign-off coverage |
| mutants | | 28 of 30 caught, 18 of 20 in control logic | sign-off mutants |
| hand-off views | built and read back | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC; read back 24 + 3 x 18 items pass | `runs/views-rel7.rst` |

## Known weaknesses

- The macros are the kit's fakeram models with typical-only timing views, so every path through a macro and the macros' share of power and IR drop are estimates.
- Sign-off's DRC runs the deck on 126 of the die's 630 windows, and 51,654 markers in 21 rules that stock blocks also break are not judged.
- The margins are thin (setup +6.9 ps at SS, hold +3.4 ps at FF). In rel7, routing took the worst setup endpoint 37.3 ps below the route ECO's estimate, more than its 25 ps margin, and the final stage's threshold swaps closed the rest (`runs/rel7.rst`).
- A router started on a routed database routes every net again (`runs/final-eco.rst`), so the route stage cannot be cut into resumable pieces and the chain from a clean checkout does not fit one working session.
- The final stage's clock leaf swaps do not work out port offsets or the clk_axi balance again, which the own clock check and sign-off judge afterwards (design review R5.28).
- The tree stage's clock net split cuts scan links across clock nets and moves arrivals below a split tree net without reporting them again (R5.33, R5.34). The stage's hold repair covers the links, and sign-off's clocks and slack pass on rel7.
- 306 SRAM channel rail ends have no stack of their own (`runs/cts-next.rst`), and the M8 mesh breaks the kit rules M8.S.6, M8.S.8 and M8.W.2, which sign-off does not judge (R5.13 to R5.15).
- The header-cache clock lead (84.0 to 116.5 ps) is within the plan's limit but was not set from both slacks (R5.2).
- The port register step after the tree calls procedures of sign-off's SDC library outside its documented interface, so a new version of that library can stop the tree stage.
- CI places without the routability and timing loops (`CI_PLACE_SETTINGS`, `doc/own_checks.rst`), so its checks judge structure, not wire length or timing. The flow's own placement, whose routability loop ends short of its target in rel7, runs only in `make`.
- Mutant survivors that no port-level test sees are explained in `doc/verification.rst` (28 of 30 caught, 18 of 20 in control logic).
- Release 1.1 is not routed: the ECO router's second pass still left 1,524 violations (319 of them M1 spacing, most likely next to new cells, which routing cannot change), and a pass over the whole die takes 46 to 54 min and about 35 GB (`runs/eco1.rst`).
- The ECO names two of the engines' pick nets by gates of 1.0's synthesized netlist (`ECO_PICK_DRIVERS`); the script's register comparison stops the ECO if one no longer matches.
- `eco/compare_registers.py` compares next-state functions with every register free, so it cannot use reachability, and it leaves out clock pins, scan pins and `scan_out`; sign-off's equivalence judges the rest.
- The other open rows of the design review (R5.4, R5.9, R5.10 and R5.35 partly) are listed in `doc/design_review.rst` with their state.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block off.
It also uses Yosys (with `read_slang`), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout, all from the machine's installation, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Running

- Tests (what CI runs): `bash .ci/run` (9 of 9 in 1,288 s, about 21.5 min, on a clean clone with an empty HOME and an otherwise idle machine, against 2,232 s with the flow's own placement)
- Front-end sign-off: `signoff run signoff/sundew_enc.toml --only lock,design,bench`
- Flow: `make NUM_CORES=12` (synthesis to GDS; on the present machine the route stage alone took 6 h 25 min on 12 threads in rel7 (global routing 25 min, the router 3 h 20 min at 35.6 GB peak, the ECO with its second router the rest), the stages before it about 1 h and the final stage about 25 min); `make place` and the other stage targets stop earlier; `build/` should be a link to a cache folder
- ECO 1 (release 1.1): `make NUM_CORES=12 eco-route` runs the patched copy, its synthesis, the register comparison, the edits and repair (`eco-place`), detailed routing (`eco-drt`) and the finishing step; `make eco-final` adds fill, the final stage and GDS; `make eco-trial` tries the edits alone on 1.0's synthesized database
- Whole sign-off and the own checks: `make NUM_CORES=12 signoff` (views, `signoff run signoff/sundew_enc.toml`, then `make own-checks`; about 1 h 40 min on rel7); hand-off views alone: `make views`, read back by `make check-views`; the release bars: `signoff run signoff/sundew_enc.toml --release`, after a run with `--record`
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
