# Wiarton-WCP

Wiarton-WCP is the waveform capture and deconvolution processor of a laser pulse-shape digitizer. It captures one 4,096-sample record from each of four attenuated copies of a pulse on a 256-bit capture bus, corrects the interleaving errors of each converter, deconvolves 256-point blocks by overlap-save, stitches the most sensitive unsaturated channel into one power waveform and streams it on a 64-bit AXI4-Stream. It is one flat ASAP7 block, `wcp`, with nine SRAMs, aimed at 1.125 GHz.

![wcp routed](doc/images/wcp_routed.png)

Routed layout of run `full_r5`, drawn by `flow/layout_picture.py` from `build/wcp/final.gds` with M3 to M7 shown: capture SRAMs at the south-west and south-east, the forward transform's delay SRAMs in the middle, the kernel SRAM above them and the inverse transform's delay SRAMs in the north-east.

The block is **not signed off**. Run `full_r5` took the frozen RTL through scan, clock trees, repair and routing to GDS and the hand-off views, and `signoff run signoff/wcp.toml` ran on it in full twice. At commit b81cdaf 21 checks passed, and structure, crossings, rtl, slack, clocks, electrical and constrained failed. With the configuration and constraints of commit fcb7f37 on the same layout, 22 checks passed, constrained failed on a bound that the new `scan_in` false path had hidden (the constraints bound those ports since), and rtl, crossings, slack, clocks and electrical stayed open on their pending rows. `signoff/pending` lists every miss with its figure, and `runs/full_design_route.rst` gives the diagnosis of each. The flow changes made since (scan stitching, clock-mux placement, port buffers, scan-net repair) take effect at the next pass from placement.

Run `full_r9` is the next pass, from synthesis at commit 1e02b1c with the core refitted to 53% (278.6 x 185.8 um, die 53,785 um2), the register names kept through synthesis, the clock-gate clones, the scan_clk branches and a shift hold repair stage. It routed with no global-route overflow and 0 routing violations, and its finished block meets core_clk setup at SS by +22.1 ps on extracted parasitics. On that block `signoff run signoff/wcp.toml --only rtl,crossings,slack,clocks,electrical` found rtl, crossings and slack (hold in both modes at every corner) passing, and electrical open on 11 slew pins and 16 `scan_out` ports without a buffer. No full sign-off run and none of the own reports ran on its layout before these records were written, so the table below still gives the figures of `full_r5`. `runs/clock_structure.rst` gives the tree-stage figures of `full_r9`.

## Targets and results

Figures from the runs named in the last column. Run `full_r5` is the first routed pass: it starts from the frozen RTL, and its layout was built by the flow of commit b81cdaf. Sign-off figures are from `signoff run signoff/wcp.toml` on it (`runs/signoff.csv`), own figures from `make reports` on its final database with extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample a core cycle | 1.0000 (`bench_min_engine_samples_per_cycle`) | `make function` |
| record time, capture end to last beat | at most 12,500 cycles | 11,507 cycles for 43 passes | `make function` at the frozen RTL |
| cells | about 50,000 (limit 150,000 synthesized) | 119,516 synthesized at TAPS 3, 122,271 routed without fill and taps; at the first synthesis 119,406 at TAPS 3 and 121,991 at TAPS 4 | `full_r5`, `full_r2` |
| standard-cell area | about 10,000 um2 planned | 16,573 um2 synthesized, 19,024 um2 routed, of which 521 um2 are hold buffers | `full_r5` |
| utilization | 53% in a 1.5:1 core | core 290.7 x 193.9 um (56,362 um2); 48.4% routed, counting cells, taps and macros | `full_r5` |
| setup at SS, core_clk 888.9 ps | WNS 0 | +21.2 ps, extracted | `full_r5`, sign-off |
| hold at SS, TT and FF | met in both modes | func +16.5 ps at SS, -4.4 ps at FF (9 endpoints); shift -157 ps at SS on 11 endpoints, from `scan_in` into the first flops of the chains (-225 ps before the D inputs were cut in shift) | `full_r5`, both sign-off runs and own report |
| hold buffers | under 10% of standard-cell area | 2.74% (5,103 cells) | `full_r5`, own report |
| skew, each domain | at most 80 ps | core_clk 137 ps, cap_clk 58 ps, apb_clk 4 ps at SS; scan_clk across the trees 248 ps | `full_r5`, own report |
| insertion delay | at most 350 ps | core_clk 465 ps at SS and 339 ps at FF; cap_clk and apb_clk 507 ps at SS after the delay cells that align them with core_clk | `full_r5`, own report |
| clock slew | at most 60 ps at TT | 76.3 ps on 7 sink pins | `full_r5`, sign-off |
| SLVT share | at most 28% of cells | 0.84% | `full_r5`, own report |
| routing | no overflow, no DRC marker | no global-route overflow; detailed route clean after 49 iterations; sign-off routing and DRC pass (the DRC deck on 120 of 600 windows) | `full_r5`, sign-off |
| LVS | clean | passes (ASAP7 has no LVS deck: the GDS's metal and vias traced to the cells' pins) | `full_r5`, sign-off |
| power and IR drop | drop at most 5% | 70.3 mW on the bench's workload, 1.99% drop (13.9 mV) | `full_r5`, sign-off |
| scan | 16 chains within 5% | 16 chains of 1,319 to 1,320 flops, 2 lockup latches; every chain shifts without a mismatch on the final netlist while all other inputs change | `full_r5`, `make scan-sim` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20, 3 survivors listed below | `make function` at the frozen RTL |
| coverage | 90% lines and branches | 100% lines, 99.1% branches after three written exclusions | `make function` at the frozen RTL |
| no unknown control output after reset | four-state simulation | passes | `make reset-x` |

## Using the repository

The project needs the installed tools `signoff` (the project's sign-off; only its SIGNOFF PASS signs the block off), `yosys` with `read_slang`, `openroad`, `verilator`, Icarus Verilog, KLayout, GNU make, and Python 3 with NumPy and pytest. It reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, global and detailed placement with timing repair, into `build/wcp/` |
| `make views` | the rest of the flow (scan stitching, clock trees, repair, global and detailed routing, fill, extraction), the GDS and the hand-off views in `build/wcp/views/` (Liberty at SS, TT and FF, each written in a session of its own, LEF, netlist, SPEF, SDC) |
| `make eco` | repairs hold on the routed block and routes the changed nets again in the same session into `eco.odb`; not yet part of the chain to GDS, and not yet run in this form |
| `make signoff` | the whole level to GDS, `signoff run signoff/wcp.toml` in full, and the own checks: `make reports` (hold, clock and cell reports, and the generated hold report `doc/reports.rst`; the scripts are described in `doc/report_scripts.rst`), `make scan-sim`, `make reset-x` and `make floorplan-final` (`tb/gate_checks.rst`) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make layout-picture` | draws `build/wcp/final.gds` into `build/wcp/final.png` |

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
| `views/` | hand-off views as built in run `full_r5`: abstract LEF and Liberty at SS, TT and FF |

## Open items

`signoff/pending` holds a row for each failing sign-off item and for each own check that misses. In short:

- The cell count is more than twice the planned 50,000. The seven complex multipliers and the transform delay lines dominate. TAPS is set to 3, its smallest accepted value.
- The clock trees miss the 350 ps insertion and 80 ps skew targets (core_clk 465 and 137 ps at SS), and seven core_clk sinks see 76 ps of clock slew at TT against 60. The trees are aligned on their mean arrival, which cleared the hold misses between them in shift, but scan_clk still reaches the three clock muxes over unequal wires, so the scan_clk skew is 248 ps and three `scan_in` ports miss hold into the cap_clk tree (finding R9).
- Hold at FF misses by 4.4 ps on 9 `m_axis_tdata` flops, the nets held constant by `scan_mode` were never repaired for slew, and no port has a buffer. The ECO stage (`make eco`) makes these repairs on the routed block, but its detailed routing of the edited block reported over a million violations halfway through its first pass and outgrew the machine's memory, so it was stopped (`runs/full_design_route.rst`). The same repairs are to move into the stages before detailed routing.
- A chain passes from the core_clk tree to the cap_clk tree right after a synchronizer's first stage, so a lockup latch takes it on D and the crossings check fails. The scan stage now swaps such a flop with an earlier one, which takes effect at the next pass from the scan stage.
- The rtl check pairs 2,272 RTL registers with nothing, mostly the transform delay lines renamed by synthesis, and finds 842 next states different because of them. The equivalence of the final netlist with the synthesized one is proved, and the bench passes on both netlists.
- The core was sized for 18% of growth that did not come, so utilization is 48.4% rather than 53%. The routed standard-cell area is 19,024 um2 with 219 um2 of taps and 8,052 um2 of macros, so a 53% core is about 51,500 um2 (278 x 185 um at 1.5:1).
- The power grid puts M8 straps over the macros only, since M8 over the rows cut the rails off from M9 (`runs/pdn_m8_over_rows.rst`). Rows reach the M9 straps directly.
- Five branches stay uncovered (`tb/README.rst`): four in the capture FIFO that run only when it is full, which the specified clocks never reach, and the scan_clk arm of the clock mux, which the testbench never selects.
- Three mutant survivors change no output at the specified clocks (`tb/README.rst`): bit 1 of the FIFO read-pointer synchronizer stuck at 0 (it changes only the full flag, at five or more words in use, and no more than three were seen), the bridge's response-capture condition inverted (the response loads one core_clk cycle late, long before the APB side reads it) and `in_first` inverted in the forward transform's tag write pointer (the pointer toggles 255 times a pass, an odd count, so it holds the same value at every first sample).
- `make ci` stops after global placement and took about an hour in run `full_r3`. Global placement took 22 minutes at 12 threads in run `full_r5`. The whole flow to GDS took about two hours at 12 threads in run `full_r5`, and detailed routing needs 45 GB.
- There is one level, so flat timing across levels does not apply.

## RTL freeze

The RTL is frozen at commit e441cbd. A later RTL change needs a reason from a report, a review finding or a failing test, written in its commit.
