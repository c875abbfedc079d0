# Wiarton-WCP

Wiarton-WCP is the waveform capture and deconvolution processor of a laser pulse-shape digitizer. It captures one 4,096-sample record from each of four attenuated copies of a pulse on a 256-bit capture bus, corrects the interleaving errors of each converter, deconvolves 256-point blocks by overlap-save, stitches the most sensitive unsaturated channel into one power waveform and streams it on a 64-bit AXI4-Stream. It is one flat ASAP7 block, `wcp`, with nine SRAMs, aimed at 1.125 GHz.

![wcp routed](doc/images/wcp_routed.png)

Routed block of run `full_r15`, drawn by `make layout-picture` (`flow/picture.py`) from its `final.def`: the nine SRAMs in dark grey with their soft pin channels in beige, cells coloured by unit (capture blue, correction green, forward transform orange, kernel multiply red, inverse transform purple, stitch teal, control olive), cells whose synthesized names carry no unit in grey, and the pins in red on the west, south and north edges. Taps, fill and decap are left out.

The layout of run `full_r15` carries the RTL and constraints of commit d456871 and the flow of commit 8236c0c. Its tree stage pads the registers that no clock gate drives to the gated registers' mean arrival wherever the tree builder puts them, and builds each macro's clock gate as ICGx6p67DC. The block is **signed off** on this layout as release 1.3 (commit e4419a2): `signoff run signoff/wcp.toml --release` ran in full on run `full_r15` (33 min at `-j 11`, with the lock compared) and ended in **SIGNOFF PASS**: 30 checks passed, record 17 of 17, and frozen, antenna, levels and faults had nothing to judge. No `wcp:` row stands in `signoff/pending`.
- Run `full_r15` is `make gds views` at 8236c0c at `FLOW_THREADS=10`, restarted at the tree stage from the scan-stage database of run `full_r14`, whose inputs up to that stage are those of `full_r13` (1 h 34 min from the tree stage on). Global route had no overflow, and detailed routing ended with 0 violations.
- **The own checks of `full_r15`:** hold passes at SS, TT and FF in both modes with `scan_en` timed. Scan-sim, reset-x and floorplan-final pass. core_clk, cap_clk and apb_clk meet the insertion and skew targets at every corner. scan_clk insertion and skew at SS miss, as listed under open items, so the own clock report fails.

## Targets and results

Figures of run `full_r15`. Sign-off figures are from its release run at e4419a2. `runs/signoff.csv` holds the record of `full_r13` (release 1.2), and that run's figures lie within its 2% band (record 17 of 17). Own figures are from `scripts/block_reports.py` (the recipe of `make reports`) on its final database with extracted parasitics (`doc/reports.rst`). Short excerpts of its setup, hold and clock reports are in `runs/excerpts_full_r15.rst`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 sample a core cycle | 1.0000 at the minimum over the bench runs | sign-off bench |
| record time, capture end to last beat | at most 12,500 cycles | at most 11,507 cycles | sign-off bench |
| cells | about 50,000 (limit 150,000 synthesized) | 119,087 synthesized at TAPS 3; 125,136 routed without taps and fill | sign-off size; own cell report |
| standard-cell area | about 10,000 um2 planned | 19,480.1 um2 routed, 695.7 um2 of it hold buffers | own cell and hold reports |
| utilization | 53% in a 1.5:1 core | 53.6%; core 278.64 x 185.76 um, die 282.96 x 190.08 um = 53,785 um2 against the goal of 54,000 | `make floorplan-final` recipe, sign-off goals |
| setup at SS, core_clk 888.9 ps | WNS 0 | +20.6 ps, extracted; hold +6.9 ps at FF | sign-off slack |
| hold at SS, TT and FF, both modes | slack at least 0 | sign-off slack passes in both modes at every corner, `scan_en` timed in shift as delivered; own report: func and shift +28.3, +16.0, +6.9 ps at SS, TT, FF | sign-off slack; own hold report |
| hold buffers | under 10% of standard-cell area | 3.57% (6,817 cells) | own hold report |
| skew, each domain, SS | at most 80 ps | core_clk 65.8, cap_clk 27.4, apb_clk 3.7 ps; scan_clk over the three trees 80.1 ps | own clock report |
| insertion delay, SS | at most 350 ps | core_clk 348.9 ps, cap_clk 214.7, apb_clk 108.4 ps; scan_clk 397.3 ps | own clock report |
| clock slew | at most 60 ps at TT | 54.5 ps over the register clock pins (sign-off); 54.5 ps at TT and 65.0 ps at SS over all sinks, the 13 SRAM clock pins included (own clock report) | sign-off clocks; own clock report |
| port skew | 5% of the period | met for every clock | sign-off clocks |
| SLVT share | at most 28% of cells | 1.58% | own cell report |
| routing | no overflow, no DRC marker | no global-route overflow, 0 violations after detailed routing; sign-off routing and drc find nothing (the DRC deck ran on 116 of 580 windows) | flow; sign-off routing and drc |
| LVS | clean | passes (ASAP7 has no LVS deck: the GDS's metal and vias traced to the cells' pins) | sign-off lvs |
| power and IR drop | drop at most 3% | 75.9 mW on the bench workload; 1.77% drop (12.4 mV) | sign-off power and ir |
| slew and port buffers | sign-off electrical | every item met | sign-off electrical |
| scan | 16 chains within 5% | 16 chains of 1,322 to 1,323 flops; every chain shifts 2,662 pattern bits without a mismatch on the final netlist of `full_r15`, and scan_out stays low with scan_mode low | `make scan-sim` recipe |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (one survivor listed below) | sign-off mutants |
| coverage | 90% lines and branches | 100% lines, 99.5% branches after three written exclusions | sign-off coverage |
| no unknown control output after reset | four-state simulation | passes | `make reset-x` |

## Using the repository

The project needs the installed tools `signoff` (the project's sign-off; only its SIGNOFF PASS signs the block off), `yosys` with `read_slang`, `openroad`, `verilator`, Icarus Verilog, KLayout, GNU make, and Python 3 with NumPy and pytest. It reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, global and detailed placement with timing repair, into `build/wcp/` |
| `make views` | the rest of the flow (scan stitching, clock trees, repair, global and detailed routing, fill, extraction), the GDS and the hand-off views in `build/wcp/views/` (Liberty at SS, TT and FF, each written in a session of its own, LEF, netlist, SPEF, SDC) |
| `make eco` | the ECO stage, between detailed routing and the finish stage: extracts the routed block (`flow/eco_extract.tcl`), repairs the last hold misses in shift with `scan_en` timed (`flow/eco.tcl`, into `eco_edit.odb`), and routes the changed nets in a session of its own with every other routed net held as fixed shapes (`flow/eco_route.tcl`, into `eco.odb`, which the finish stage reads) |
| `make signoff` | the whole level to GDS, `signoff run signoff/wcp.toml` in full (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and the own checks: `make reports` (hold, clock and cell reports, and the generated hold report `doc/reports.rst`; the scripts are described in `doc/report_scripts.rst`), `make scan-sim`, `make reset-x` and `make floorplan-final` (`tb/gate_checks.rst`) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make excerpts RUN=NAME` | short excerpts of the final setup, hold and clock reports into `runs/excerpts_NAME.rst` (`scripts/run_excerpts.py`), after `make reports` |
| `make layout-picture` | draws the routed block by unit from `build/wcp/final.def` into `build/wcp/final.png` (`make metal-picture` draws M3 to M7 from the GDS) |

Each flow stage saves a database and is rebuilt only when the content of its inputs changes. `FLOW_THREADS` sets the thread count (4 by default, 12 in CI).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `models/` | RTL of every unit and wrapper; simulation models of the three macros |
| `model/`, `tests/` | bit-accurate reference model, vector generator, generated cases, model tests |
| `tb/` | self-checking top-level testbench, scan shift and reset simulations |
| `constraints/`, `flow/`, `scripts/` | SDC of both modes, the Yosys and OpenROAD stage scripts, own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs and records, sign-off figures (`runs/signoff.csv`) |
| `views/` | hand-off views as built in run `full_r15`: abstract LEF and Liberty at SS, TT and FF |
| `patches/` | scripts of engineering changes that the current layout no longer needs, each with the commit at which it runs; make and CI do not call them |

## Open items

`signoff/pending` holds a row for each own check that misses and for the one early-run item. In short:

- Clock insertion and skew of scan_clk (own clock report, run `full_r15`, SS): 397.3 and 80.1 ps over the three trees, against 350 and 80. The latest sink is an apb_clk register, since the scan_clk branch of the apb_clk tree is padded up to the core tree's mean, and the earliest a core_clk register. scan_clk adds its scan gate, branch and mux ahead of the trees. TT and FF meet both targets in every domain, and SS meets them in every functional domain (core_clk 348.9 and 65.8 ps). Three earlier structures are recorded in `runs/clock_structure.rst` and `runs/closure.rst`.
- The cell count is more than twice the planned 50,000. The seven complex multipliers and the transform delay lines dominate (area account in the specification). TAPS is set to 3, its smallest accepted value.
- The power grid puts M8 straps over the macros only, since M8 over the rows cut the rails off from M9 (`runs/pdn_m8_over_rows.rst`).
- Three branches stay uncovered (`tb/README.rst`): two in the capture FIFO that run only when it is full, which the specified clocks never reach, and the scan_clk arm of the clock mux, which the testbench never selects. The power-up reads of the four record registers show a missing reset only in the reset X simulation, since the bench's registers start at 0.
- One mutant survives in control logic (`tb/README.rst`): `in_first` inverted in the forward transform's tag write pointer. The pointer toggles 255 times a pass, an odd count, so it holds the same value at every first sample.
- The ECO stage repairs the last shift hold misses on the routed block and routes the changed nets with every other routed net held as fixed shapes (`runs/closure.rst`). On `full_r15` it added 1 hold buffer and routed the 2 changed nets with 0 violations. An ECO that sized the macro clock gates on the routed block (`patches/eco_macro_gates.tcl`, which ran at commit 0f5b0fd on run `full_r14e`) left 4 corner-spacing markers that sign-off routing found and the ECO router did not, so the tree stage now sets that size.
- Detailed routing of `full_r13` took 1 h 5 min and peaked at 43.7 GB as the router counts it, with a 20 GB swap file under /var/cache.
- There is one level, so flat timing across levels does not apply.

## Releases

- **Release 1.3** is commit e4419a2. `signoff run signoff/wcp.toml --release` passed on its layout, run `full_r15`, with the lock compared, and its figures lie within 2% of `runs/signoff.csv` as recorded from `full_r13` (record 17 of 17). Its views are those in `views/`. In this release core_clk meets the insertion and skew targets at SS (348.9 and 65.8 ps, from 357.2 and 103.0 ps in release 1.2), and scan_clk reads 397.3 and 80.1 ps (397.9 and 103.0 ps in release 1.2), which stand as open items. The run is recorded in `runs/closure.rst`.
- **Release 1.2** is commit 15afb11. `signoff run signoff/wcp.toml --release` passed on its layout, run `full_r13`, with the lock compared and `runs/signoff.csv` as recorded from that layout (record 17 of 17). Its views are those of `views/` at that commit. Its own clock figures at SS were core_clk 357.2 and 103.0 ps, scan_clk 397.9 and 103.0 ps, since the tree stage found no subtree of free registers to pad. The run is recorded in `runs/closure.rst`.
- **Release 1.1** is commit 865ddf2. `signoff run signoff/wcp.toml --release` passed on its layout, run `full_r11e`, with the lock compared and `runs/signoff.csv` as recorded from that layout (record 17 of 17). Its views are those of `views/` at that commit. In this release the four record registers have no reset, a trigger that meets a `DISARM` counts in `MISSED`, and the delivered shift constraints hold `scan_en` at 1, which leaves the registers behind the clock gates untimed by any STA that reads them. Its own clock figures at SS were core_clk 359.5 and 85.8 ps, scan_clk 413.7 and 97.7 ps. The run is recorded in `runs/closure.rst`.
- **Release 1.0** is commit 98183c7, signed off the same way on run `full_r10f`. `make signoff` from an empty build folder in a fresh clone of that commit (run `full_r11`) reproduced its figures, and its record check matched all 17 items. In that release, shift hold with `scan_en` timed and the ECO stage's router were still open as well.

## RTL freeze

The RTL is frozen at commit d456871, which added the resets of the record registers and changed the missed-trigger count, each with a test that fails before it. A later RTL change needs a reason from a report, a review finding or a failing test, written in its commit.
