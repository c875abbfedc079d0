# Wiarton-WCP

Wiarton-WCP is the waveform capture and deconvolution processor of a laser pulse-shape digitizer. It captures one 4,096-sample record from each of four attenuated copies of a pulse on a 256-bit capture bus, corrects the interleaving errors of each converter, deconvolves 256-point blocks by overlap-save, stitches the most sensitive unsaturated channel into one power waveform and streams it on a 64-bit AXI4-Stream. It is one flat ASAP7 block, `wcp`, with nine SRAMs, aimed at 1.125 GHz.

![wcp routed](doc/images/wcp_routed.png)

Routed block of run `full_r13`, drawn by `make layout-picture` (`flow/picture.py`) from its `final.def`: the nine SRAMs in dark grey with their soft pin channels in beige, cells coloured by unit (capture blue, correction green, forward transform orange, kernel multiply red, inverse transform purple, stitch teal, control olive), cells whose synthesized names carry no unit in grey, and the pins in red on the west, south and north edges. Taps, fill and decap are left out.

The layout of run `full_r13` carries the RTL and constraints of commit d456871: `HARD`, `PASSES`, `CHOICE0` and `CHOICE1` reset to 0, a trigger counts in `MISSED` only while a record is under way, and the shift constraints time `scan_en` as a shift input. The block is **signed off** on this layout as release 1.2 (commit 15afb11): `signoff run signoff/wcp.toml --release` ran in full on run `full_r13` (38 min at `-j 11`, with the lock compared) and ended in **SIGNOFF PASS**: 30 checks passed, record 17 of 17, and frozen, antenna, levels and faults had nothing to judge. No `wcp:` row stands in `signoff/pending`.
- Run `full_r13` is `make gds views` from an empty build folder in a fresh clone at d456871, at `FLOW_THREADS=10` (2 h 18 min), then `signoff run signoff/wcp.toml --record` at 1ef5382 (34 min at `-j 11`, lock compared). That run passed 28 checks and failed crossings on 14 unlisted crossings in shift: the reset ports into their synchronizers, which shift now times with `scan_en` free. The reset entry of `signoff/wcp.toml` now names both modes, and `signoff run --only crossings` then passed 9 of 9.
- **The own checks of `full_r13`:** hold passes at SS, TT and FF in both modes with `scan_en` timed. Scan-sim, reset-x and floorplan-final pass. Clock insertion and skew at SS miss, as listed under open items, so the own clock report fails.

## Targets and results

Figures of run `full_r13`. Sign-off figures are from its `signoff run signoff/wcp.toml --record` (`runs/signoff.csv`). Own figures are from `scripts/block_reports.py` (the recipe of `make reports`) on its final database with extracted parasitics (`doc/reports.rst`). Short excerpts of its setup, hold and clock reports are in `runs/excerpts_full_r13.rst`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 sample a core cycle | 1.0000 at the minimum over the bench runs | sign-off bench |
| record time, capture end to last beat | at most 12,500 cycles | at most 11,507 cycles | sign-off bench |
| cells | about 50,000 (limit 150,000 synthesized) | 119,087 synthesized at TAPS 3; 125,642 routed without taps and fill | sign-off size; own cell report |
| standard-cell area | about 10,000 um2 planned | 19,517.0 um2 routed, 754.1 um2 of it hold buffers | own cell and hold reports |
| utilization | 53% in a 1.5:1 core | 53.7%; core 278.64 x 185.76 um, die 282.96 x 190.08 um = 53,785 um2 against the goal of 54,000 | `make floorplan-final` recipe, sign-off goals |
| setup at SS, core_clk 888.9 ps | WNS 0 | +18.7 ps, extracted; hold +5.3 ps at FF | sign-off slack |
| hold at SS, TT and FF, both modes | slack at least 0 | sign-off slack passes in both modes at every corner, `scan_en` timed in shift as delivered; own report: func and shift +32.0, +18.5, +5.3 ps at SS, TT, FF | sign-off slack; own hold report |
| hold buffers | under 10% of standard-cell area | 3.86% (7,390 cells) | own hold report |
| skew, each domain, SS | at most 80 ps | core_clk 103.0, cap_clk 27.6, apb_clk 3.7 ps; scan_clk over the three trees 103.0 ps | own clock report |
| insertion delay, SS | at most 350 ps | core_clk 357.2 ps, cap_clk 215.2, apb_clk 108.4 ps; scan_clk 397.9 ps | own clock report |
| clock slew | at most 60 ps at TT | 56.8 ps over the register clock pins (sign-off); 72.5 ps at TT and 105.2 ps at SS over all sinks, the 13 SRAM clock pins included (own clock report) | sign-off clocks; own clock report |
| port skew | 5% of the period | met for every clock | sign-off clocks |
| SLVT share | at most 28% of cells | 1.52% | own cell report |
| routing | no overflow, no DRC marker | no global-route overflow, 0 violations after detailed routing; sign-off routing and drc find nothing (the DRC deck ran on 116 of 580 windows) | flow; sign-off routing and drc |
| LVS | clean | passes (ASAP7 has no LVS deck: the GDS's metal and vias traced to the cells' pins) | sign-off lvs |
| power and IR drop | drop at most 3% | 75.6 mW on the bench workload; 1.77% drop (12.4 mV) | sign-off power and ir |
| slew and port buffers | sign-off electrical | every item met | sign-off electrical |
| scan | 16 chains within 5% | 16 chains of 1,322 to 1,323 flops; every chain shifts 2,662 pattern bits without a mismatch on the final netlist, and scan_out stays low with scan_mode low | `make scan-sim` recipe |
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
| `views/` | hand-off views as built in run `full_r13`: abstract LEF and Liberty at SS, TT and FF |

## Open items

`signoff/pending` holds a row for each own check that misses and for the one early-run item. In short:

- Clock insertion and skew (own clock report, run `full_r13`, SS): core_clk 357.2 and 103.0 ps, scan_clk over the three trees 397.9 and 103.0 ps, against 350 and 80. TT and FF meet both targets in every domain except scan_clk insertion at TT (302.6 ps). Three structures were tried (`runs/clock_structure.rst`, `runs/closure.rst`). The core tree's depth under 17,980 sinks and the clone level set the latest arrival, and scan_clk adds its scan gate, branch and mux ahead of the same tree.
- On `full_r13` the tree stage found no subtree of free core_clk registers alone, so it padded none, and the free registers of the output buffer arrive first. core_clk skew at SS is 103.0 ps, against 85.8 ps on `full_r12`, where one subtree held 2,714 free registers and was padded (and overshot the gated mean by 10 ps).
- The cell count is more than twice the planned 50,000. The seven complex multipliers and the transform delay lines dominate (area account in the specification). TAPS is set to 3, its smallest accepted value.
- The power grid puts M8 straps over the macros only, since M8 over the rows cut the rails off from M9 (`runs/pdn_m8_over_rows.rst`).
- Three branches stay uncovered (`tb/README.rst`): two in the capture FIFO that run only when it is full, which the specified clocks never reach, and the scan_clk arm of the clock mux, which the testbench never selects. The power-up reads of the four record registers show a missing reset only in the reset X simulation, since the bench's registers start at 0.
- One mutant survives in control logic (`tb/README.rst`): `in_first` inverted in the forward transform's tag write pointer. The pointer toggles 255 times a pass, an odd count, so it holds the same value at every first sample.
- The ECO stage repairs the last shift hold misses on the routed block and routes the changed nets with every other routed net held as fixed shapes (`runs/closure.rst`). On `full_r13` it added 1 hold buffer and routed the 2 changed nets with 0 violations.
- Detailed routing of `full_r13` took 1 h 5 min and peaked at 43.7 GB as the router counts it, with a 20 GB swap file under /var/cache.
- There is one level, so flat timing across levels does not apply.

## Releases

- **Release 1.2** is commit 15afb11. `signoff run signoff/wcp.toml --release` passed on its layout, run `full_r13`, with the lock compared and `runs/signoff.csv` as recorded from that layout (record 17 of 17). Its views are those in `views/`. The open items above stand in this release: the own clock insertion and skew targets. The run is recorded in `runs/closure.rst`.
- **Release 1.1** is commit 865ddf2. `signoff run signoff/wcp.toml --release` passed on its layout, run `full_r11e`, with the lock compared and `runs/signoff.csv` as recorded from that layout (record 17 of 17). Its views are those of `views/` at that commit. In this release the four record registers have no reset, a trigger that meets a `DISARM` counts in `MISSED`, and the delivered shift constraints hold `scan_en` at 1, which leaves the registers behind the clock gates untimed by any STA that reads them. Its own clock figures at SS were core_clk 359.5 and 85.8 ps, scan_clk 413.7 and 97.7 ps. The run is recorded in `runs/closure.rst`.
- **Release 1.0** is commit 98183c7, signed off the same way on run `full_r10f`. `make signoff` from an empty build folder in a fresh clone of that commit (run `full_r11`) reproduced its figures, and its record check matched all 17 items. In that release, shift hold with `scan_en` timed and the ECO stage's router were still open as well.

## RTL freeze

The RTL is frozen at commit d456871, which added the resets of the record registers and changed the missed-trigger count, each with a test that fails before it. A later RTL change needs a reason from a report, a review finding or a failing test, written in its commit.
