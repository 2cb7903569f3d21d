# Sundew-ENC

Sundew-ENC is the egress encapsulation and outer-fragmentation slice of a carrier switch chip.
It takes packets from the traffic manager on a 512-bit stream channelized across four subports, looks up each packet's tunnel, puts a stacked outer header from a template in front of it, cuts packets over the path MTU into IP fragments with regenerated headers, and sends them to the MAC.
The block is one flat level, `sundew_enc`, with 12 SRAM macros (eight `fakeram_256x128` for the header cache, four `fakeregfile_128x64` for the tunnel table), closed in ASAP7 at 1.0 GHz and replicated 32 times on the chip.

![routed layout](runs/final_latest.png)

## Status

**Not signed off.** The full-size block has been carried from RTL to a routed GDS by `make`, and a whole `signoff run` has been made on it in both modes (func and shift), with the verdict and items recorded in `runs/route-b.rst`, `runs/signoff.csv` and `signoff/pending`.
The routed database is not clean: detailed routing was stopped after its first two passes with 39,073 violations (about 10,000 of them shorts, mostly on M3), because each pass took about half an hour at 47 GB, so the routing, DRC and LVS checks fail.
Sign-off's timing on it misses setup by 55 ps (276 endpoints) and hold by 11 ps (132 endpoints), and the netlist simulation, power and IR did not run to a figure because of a wrong bench check, since removed.
Every failing item stands in `signoff/pending` with its figure and cause.
Placed and post-tree timing are met: after the clock tree and global routing the flow's repair ended at +0.26 ps setup (slow corner) and +5.0 ps hold with a 5 ps margin (fast corner).

Figures are from run `route-b` (RTL freeze commit 0760e8e, flow of commit 919fef8; `runs/route-b.rst`), the size and outline from `place-6`, and the bench figures from the commit of this README.

## RTL freeze

The RTL is frozen at commit 0760e8e.
Later RTL changes need a reason from a report, a review or a failing test.
Measured on that RTL (run place-6): 106,510 synthesized cells, a standard-cell area of 16,328 um2 after scan (every flop counted as its scan flop) and 12,359 um2 of macros, so 50% utilisation at 1.5:1 gives a core of 293.76 x 196.02 um and a die of 298.08 x 200.34 um.

## Results

| target | specification | measured | run |
|---|---|---|---|
| latency, start beat in to first beat out | at most 12 cycles | 9 cycles | bench `test=latency` |
| output throughput | one 64-byte beat a cycle | 100% at SKID_DEPTH 5 (94% at 4) | bench `test=workload` |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | flow: +0.26 ps after global-route repair; sign-off: -55.3 ps on 276 of 50,147 endpoints (-3.2 ns), header-cache read data into the header register | route-b |
| hold, FF, 10 ps | met | flow: +5.0 ps with a 5 ps margin after global routing; sign-off: -10.6 ps on 132 endpoints (-0.28 ns), input register to the skid queues | route-b |
| placed standard cells | about 49,000 | 130,658 routed (106,510 synthesized, 24,307 scan flops, 17,915 hold buffers) | route-b |
| SLVT share | at most 25% | 1.3% (1,684 of 130,658) | route-b, `scripts/count_slvt.tcl` |
| outline | 1.5:1 at 50% | core 293.76 x 196.02 um at 49.7%; 55.0% after routing | place-6, route-b |
| scan | full scan, 16 chains | 15 chains of 1,614 or 1,615 `clk` flops, chain 15 of 90 `clk_axi` flops; shift simulation through every chain of the routed netlist passes | route-b |
| clk_axi against clk | within 20 ps | 6.3 ps after the tree (placement parasitics); 151.9 ps on the routed database (extracted) | route-b, `scripts/check_clocks.tcl` |
| M7 reservation | one third of M7 free | 25 of 25 bands, no wire, via or supply shape in them | route-b, `scripts/check_m7.tcl` |
| static IR drop | at most 3% per rail | not measured: the power workload failed on a bench check (fixed after the run) | route-b |
| slew | 320 ps | 85 pins over at SS (worst 398 ps) | route-b |
| routing, DRC, LVS, antennas | clean | 39,073 router violations; LVS 195 shorts; DRC 16 rules fail (3,882 `M7.W.2`, 139 `M4.S.2` and others); the kit has no antenna rules | route-b |
| macro list | only shapes of the new release | 8 fakeram_256x128 and 4 fakeregfile_128x64 | CI macro-list test |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | sign-off coverage |

## Known weaknesses

- Detailed routing is capped after two passes (`ROUTE_LIMIT` in the Makefile), which leaves 39,073 violations. The router peaked at 47.8 GB on a 48 GB machine, and this run needed a 40 GB swap file added by hand; a clean machine of this kind would stop in detailed routing.
- clk_axi reaches its registers about 150 ps after clk on the routed database, although the post-tree balance put it 6.3 ps after clk with placement parasitics: the balancing chain at the clk_axi root is judged on estimated wires, and it is not judged again after routing.
- The SRAMs are clocked ahead of the registers that take their read data (about 92 ps for the header cache, 34 to 38 ps for the tunnel table, on the routed database). The read paths rely on it, but it breaks the plan's rule that SRAMs are not clocked ahead of their flops, and the own clock check fails on those 12 items.
- The double-spacing rule on the clock trunks is not applied: with it, global routing stopped with GRT-0229 (`runs/cts-a.rst`).
- Hold repair puts a delay cell on almost every scan link (SDFH has only QN), 17,915 buffers in all, and the cell count is 2.7 times the specification's 49,000; `signoff/pending` records that the locked size setting is 98,000.
- The bench checked `scan_out` as tied low, which is true of the RTL only, so the power workload failed on the final netlist in the whole run; the check was removed after the run, and power, IR and the netlist simulation have not passed since.
- The stage stamps hash the make command line, thread count included, so a `make` with another `NUM_CORES` redoes every stage.
- Mutant survivors that no port-level test sees are explained in `doc/verification.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block off.
It also uses Yosys (with `read_slang`), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout, all from the machine's installation, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Running

- Tests (what CI runs): `bash .ci/run`
- Front-end sign-off: `signoff run signoff/sundew_enc.toml --only lock,design,bench`
- Flow: `make` (synthesis to GDS, about three hours on 7 threads, 48 GB and swap); `make place` and the other stage targets stop earlier; `build/` should be a link to a cache folder
- Whole sign-off: `signoff run signoff/sundew_enc.toml`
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
