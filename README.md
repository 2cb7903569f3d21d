# Sundew-ENC

Sundew-ENC is the egress encapsulation and outer-fragmentation slice of a carrier switch chip.
It takes packets from the traffic manager on a 512-bit stream channelized across four subports, looks up each packet's tunnel, puts a stacked outer header from a template in front of it, cuts packets over the path MTU into IP fragments with regenerated headers, and sends them to the MAC.
The block is one flat level, `sundew_enc`, with 12 SRAM macros (eight `fakeram_256x128` for the header cache, four `fakeregfile_128x64` for the tunnel table), closed in ASAP7 at 1.0 GHz and replicated 32 times on the chip.

![release 1.1, run rel9, final database (make image IMAGE_STAGE=6_final)](runs/rel9_final.png)

## Status

**Release 1.1 is signed off: `SIGNOFF PASS`** (run rel9; `signoff run signoff/sundew_enc.toml --record` at commit cec61e8, 28 checks passed, none open).
The release bars pass too: `signoff run signoff/sundew_enc.toml --release` at commit 0cd35b8 on rel9's build ended `SIGNOFF PASS`, 29 checks passed, its record check matching `runs/signoff.csv` (record `runs/rel9.rst`).
The locked limits give the block 2% of static IR drop per rail, its share of the specification's 3%, with 1% kept for the chip's path (`doc/plan.rst`, "IR drop").
Rel9 reads VDD 1.92% (13.5 mV) and VSS 1.40% (9.8 mV) at the bench's 50.0 mW, within that 2%.
Release 1.0 (commit e036fc7, run rel7) was signed off under the earlier 3% limit and reads VDD 2.29% and VSS 2.03%, over the 2% share; release 1.1 replaces it.

Release 1.1 was laid out again from RTL, in run rel8 up to global routing (the flow of commit ce14acf, made stage by stage with `make NUM_CORES=12` from an empty `build/`) and in run rel9 from rel8's placement to the final database (record `runs/rel9.rst`).
Its RTL carries three changes on release 1.0's:

- SET_DF, the outer DF flag in TUNNEL[t].CONFIG bit 28, and ID 0x53450002 (`doc/interface.rst`), which ECO 1 had patched in.
- The plan drops a packet whose later fragments would carry under 8 bytes. On an illegal profile (T < 0), F = 0 used to pass the F < T + 8 test, and the subport then sent 64-byte frames for ever (design review R7.1).
- The plan drops a packet whose first or later header would pass 128 bytes, which on an illegal profile gave `mac_nbytes` of 65 to 127 (R7.2).

The bench run `test=illegal_profile` fails on the RTL before these repairs and passes on the new RTL, and in gate simulation of the synthesized and final netlists.
The floorplan takes three rail stacks at each crossing of a full-width M9 strap instead of one, which brought the drop within 2% (R7.3).
Run rel8 missed setup after global routing by 68.0 ps at the header-cache address pins, whose macros were clocked about 100 ps ahead of their read registers (record `runs/rel8.rst`).
The tree stage therefore puts four buffers ahead of each header-cache SRAM clock leaf (commit 086f05a); rel9 met setup with its 20 ps margin after global routing, and its sign-off reads setup +17.8 ps at SS, still at a header-cache address pin.
Rel9 ran in a second clone at commit 086f05a whose `design.json` kept commit ce14acf's content (without the bench run `test=illegal_profile`), so that synthesis and the stages after it were not redone (known weaknesses); sign-off ran on the final commit's files with that clone's build.
Its tree stage and global routing ran on three threads, its other stages on 12.

ECO 1 was first made as a functional ECO on rel7's routed database (record `runs/eco1.rst`), and it was not finished: its router ended clean, but setup at SS missed by 52.6 ps after the final stage's swaps, and its nets rerouted (3,441) exceed the goal of 1,500 set from the listed change (pending list, with its IR miss on release 1.0's grid).
Release 1.1 carries its change from RTL, so ECO 1's database is not released.
Its patches, scripts and sign-off configuration (`eco/`, `signoff/sundew_enc_eco1.toml`) stay in the tree, outside the build and CI, and run at commit 7dabb14 (`make eco-route` there).

## RTL freeze

The RTL of release 1.0 was frozen at commit 0760e8e. Release 1.1 changes it only by SET_DF and the plan's two drops (commits eaea466 and 3179100), and keeps the outline fixed at the freeze.
Measured on the frozen RTL (run place-6): 106,510 synthesized cells, a standard-cell area of 16,328 um2 after scan (every flop counted as its scan flop) and 12,359 um2 of macros, so 50% utilisation at 1.5:1 gives a core of 293.76 x 196.02 um and a die of 298.08 x 200.34 um (59,717 um2, locked at 59,720 um2).
The floorplan takes these as fixed figures (`CORE_WIDTH_FIXED`, `CORE_HEIGHT_FIXED` in `flow/config.mk`).

## Size

The specification estimated about 49,000 placed cells.
Release 1.0 had 106,507 synthesized cells (rel7's sign-off) at `SKID_DEPTH` 5, the smallest depth that keeps one beat a cycle (94% at 4), because the skid queues, header builder, merge and rotator are several times the estimate (`runs/skid_depth.rst`, `doc/plan.rst`).
After routing it had 116,158 standard cells without taps and fill (rel7).
Release 1.1 synthesizes to 107,233 cells (Yosys's count in run rel8; 107,220 in sign-off's count), 723 more than the frozen RTL's 106,510, and has 116,794 standard cells after routing (rel9).
It is neither padded nor cut to reach 49,000.
The locked size setting `cells = 98000`, twice the estimate, is met with the check's 1.5 allowance (98,907 cells counted without buffers and ties in rel9's sign-off; 98,279 in rel7's).

## Results

The release 1.0 figures are from run rel7 (flow inputs of commit c95a8f6) and its sign-off at commit 4048791 (`--record`).
The release 1.1 figures are from run rel9 (flow inputs of commit 086f05a, placement of rel8) and its sign-off at commit cec61e8 (`--record`, `runs/signoff.csv`), and the own checks and views from the same final database (record `runs/rel9.rst`).

| target | specification | release 1.0 (rel7) | release 1.1 (rel9) | source |
|---|---|---|---|---|
| function | as specified | bench 10 of 10 runs | bench 12 of 12 runs (`test=set_df`, `test=illegal_profile` added) | sign-off bench |
| latency, start beat in to first beat out | at most 12 cycles | 9 cycles | 9 cycles | bench `test=latency` (fails over 12), FIGURE line |
| output throughput | one 64-byte beat a cycle | 100% at SKID_DEPTH 5 (94% at 4) | 100% | bench `test=workload` (fails below 100) |
| function of the final netlist | as the RTL | equiv 6/6, rtl 7/7, gatesim 20/20 | equiv 6/6, rtl 7/7 (24 of 75,659 compare points on 20,000 random cycles, not proved), gatesim 24/24 | sign-off |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | +6.9 ps setup on 101,462 endpoints | +17.8 ps setup on about 101,640 endpoints (a header-cache address pin) | sign-off slack |
| hold, FF, 10 ps | met | +3.4 ps (+10.3 ps at SS) | +2.9 ps (+12.9 ps at SS) | sign-off slack |
| routing | clean | router 0 violations (3 h 20 min, 35.6 GB on 12 threads); sign-off routing 6/6 | router 0 violations (1 h 40 min), the ECO's router 0 (51 min), 42.3 GB peak on 12 threads; sign-off routing 6/6 | rel9 record, sign-off routing |
| DRC | clean | passes (126 of 630 windows; 258 rules) | passes (126 of 630 windows; 258 rules) | sign-off drc |
| LVS | clean | passes 7/7 | passes 7/7 | sign-off lvs |
| static IR drop | at most 2% per rail in the block (3% with the chip) | VDD 2.29% (16.0 mV), VSS 2.03% (14.2 mV) at 49.8 mW: over 2% | VDD 1.92% (13.5 mV), VSS 1.40% (9.8 mV) at 50.0 mW | sign-off ir |
| slew, capacitance | 320 ps | 0 pins over; worst 309.5 ps at SS | 0 pins over; worst 312.8 ps (FF), 311.5 ps (SS, `mac_data[497]`) | sign-off electrical |
| register clock pin slew | at most 60 ps at TT | 40.2 ps, 0 of 24,307 pins over | 44.3 ps, 0 of 24,352 pins over | sign-off clocks |
| clk port skew | at most 50 ps | 22.1 ps at SS, 16.8 ps at TT, 14.9 ps at FF | 33.4 ps at SS, 25.0 ps at TT, 20.5 ps at FF | sign-off clocks |
| clk_axi against clk | within 20 ps | +8.9 ps | +10.4 ps | own clock check |
| SRAM clock lead | at most 150 ps (header cache), 80 ps (tunnel table) | 84.0 to 116.5 ps, 9.5 to 16.1 ps | 36.7 to 58.7 ps, 15.8 to 24.6 ps | own clock check |
| power | | 49.8 mW at the bench's workload (TT) | 50.0 mW at the bench's workload (TT) | sign-off power |
| outline | die at most 59,720 um2 | 298.08 x 200.34 um, 59,717 um2 | same outline | sign-off goals |
| M7 reservation, SLVT, utilisation, scan shift, four-state reset | own checks | M7 bands 6 of 6; SLVT 1.6%; cell count +9.3% and area +9.5% from the floorplan's netlist; chains 1,614/1,615 and 90, 16 of 16 shift; 19 of 19 | M7 bands 6 of 6; SLVT 1.9%; cell count +9.2% and area +9.6%; chains 1,617/1,618 and 90, 16 of 16 shift; 19 of 19 | own checks in `make signoff` |
| macro list | only shapes of the new release | 8 fakeram_256x128 and 4 fakeregfile_128x64 | same | CI macro-list test, sign-off macros |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | 100% lines, 99.3% branches | sign-off coverage |
| mutants | | 28 of 30 caught, 18 of 20 in control logic | 28 of 30 caught, 18 of 20 in control logic | sign-off mutants |
| hand-off views | built and read back | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC; read back 24 + 3 x 18 items pass | the same set; read back 24 + 3 x 18 items pass | `runs/views-rel7.rst`, `runs/rel9.rst` |

## Known weaknesses

- The macros are the kit's fakeram models with typical-only timing views, so every path through a macro and the macros' share of power and IR drop are estimates.
- Sign-off's DRC runs the deck on 126 of the die's 630 windows, and 51,654 markers in 21 rules that stock blocks also break are not judged.
- The hold margin of rel9 is thin: +2.9 ps at FF (setup +17.8 ps at SS). A chip that times the block flat, or drives its clock ports otherwise than the SDC's driving cell, can read hold inside the block a few ps worse: the view sessions, with the port drivers dropped, read -8.4 ps at FF on clk-to-clk_axi paths into `axil_rdata` and -6.1 ps on `tm_data` inputs (`runs/rel9.rst`, Hand-off views). Which paths rel7's view sessions read there was not recorded.
- A router started on a routed database routes every net again (`runs/final-eco.rst`), so the route stage's ECO costs a second whole-die router call, and the chain from a clean checkout (about 6 h with sign-off at rel9's stage times) does not fit one working session. Global routing is a stage of its own, so detailed routing can restart from its database, but a route stage stopped during its ECO must be run again from global routing: the ECO in a fresh session on the router's saved database was stopped for its memory (34.4 GB at a fifth of its router's first pass, `runs/rel9.rst`).
- The final stage's clock leaf swaps do not work out port offsets or the clk_axi balance again, which the own clock check and sign-off judge afterwards (design review R5.28).
- The tree stage's clock net split cuts scan links across clock nets and moves arrivals below a split tree net without reporting them again (R5.33, R5.34). The stage's hold repair covers the links, and sign-off's clocks and slack pass on rel7.
- 306 SRAM channel rail ends have no stack of their own (`runs/cts-next.rst`), and the M8 mesh breaks the kit rules M8.S.6, M8.S.8 and M8.W.2, which sign-off does not judge (R5.13 to R5.15).
- The header-cache clock lead is set by a fixed chain of four buffers, chosen from rel8's slacks, and is not worked out again from both slacks in each run (R5.2). Rel9's worst setup endpoint (+17.8 ps) is still a header-cache address pin.
- The port register step after the tree calls procedures of sign-off's SDC library outside its documented interface, so a new version of that library can stop the tree stage.
- CI places without the routability and timing loops (`CI_PLACE_SETTINGS`, `doc/own_checks.rst`), so its checks judge structure, not wire length or timing. The flow's own placement runs only in `make`.
- Mutant survivors that no port-level test sees are explained in `doc/verification.rst` (28 of 30 caught, 18 of 20 in control logic; with `--seed 2`, 29 of 30 and 19 of 20).
- The bench checks the AXI access bound at 48 `clk` cycles, looser than the interface's 24, and applies `rst_axi_n` only four `clk_axi` cycles after a table write's handshake (`doc/verification.rst`).
- Synthesis hashes the whole of `design.json`, so a change to the bench's runs there redoes synthesis and every stage after it, although the netlist does not change. For that reason rel9's clone kept `design.json` without the run `test=illegal_profile`; the flow read the same RTL files, and sign-off ran the committed bench list.
- ECO 1's scripts work on rel7's database and 1.0's synthesized netlist (`ECO_PICK_DRIVERS`), so they run at commit 7dabb14 only.
- The other open rows of the design review (R5.4, R5.9, R5.10, R5.35 partly, R6.3, R6.5, and R6.7 for ECO 1) are listed in `doc/design_review.rst` with their state.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block off.
It also uses Yosys (with `read_slang`), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout, all from the machine's installation, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Running

- Tests (what CI runs): `bash .ci/run` (9 steps, the same as at commit 2b74019, where they took 1,288 s, about 21.5 min, on an idle machine; with ECO 1's front checks as a tenth step, the last CI run before this change passed in 1,402 s)
- Front-end sign-off: `signoff run signoff/sundew_enc.toml --only lock,design,bench`
- Flow: `make NUM_CORES=12` (synthesis to GDS), or a stage target (`synth`, `floorplan`, `place`, `cts`, `equiv-cts`, `grt`, `route`, `final`); `build/` should be a link to a cache folder. In rel9 the tree stage took 20 min and global routing 38 min (both on three threads), the route stage 2 h 57 min (the router 1 h 40 min, the ECO with its second router 1 h 9 min) at 42.3 GB peak, and the final stage 15 min; in rel7 the stages before the tree took about 1 h.
- Whole sign-off and the own checks: `make NUM_CORES=12 signoff` (views, `signoff run signoff/sundew_enc.toml`, then `make own-checks`; sign-off alone took 46 min on 14 cores on rel9); hand-off views alone: `make views`, read back by `make check-views`; the release bars: `signoff run signoff/sundew_enc.toml --release`, after a run with `--record`
- Own checks: `make fourstate`, `make scan-shift`, `make check-clocks`, `make check-m7`, `make check-utilisation`, `make check-fail-once`
- ECO 1 on rel7's database: at commit 7dabb14, `make NUM_CORES=12 eco-route` and `make eco-final` (record `runs/eco1.rst`)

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
