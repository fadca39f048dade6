# l2dl

l2dl is the downlink layer-2 data-plane engine of an automotive telematics modem. It takes decoded NR transport blocks on a 128-bit AXI4-Stream, walks their MAC, RLC and PDCP headers, deciphers each complete PDCP data PDU with AES-CTR (NEA2) or SNOW 3G (NEA1), and writes the block and its descriptor lists to memory through a 128-bit AXI4 master. Software sets it up over AHB-Lite and gets one interrupt per block. The block is one flat level in ASAP7 at 850 MHz with 13 SRAM macros, in a 4:1 strip closed to an automotive grade's aging and transition rules. The same RTL builds three levels: `l2dl` with one AES engine, `l2dl_dual` with two, and `l2dl_fast`, which is `l2dl` closed at 1 GHz as a drop-in for it.

![Final layout of l2dl with cells coloured by unit](doc/images/l2dl_floorplan.png)

*Release 1.9 layout of `l2dl`, run r57 (`make floorplan-picture`). The macro row runs along the north edge. Macros and registers are coloured by unit (ingress green, tb_buffer yellow, hdr_walker cyan, regs pink, ahb_bridge red, cipher_ctl blue, aes orange, snow3g yellow-green, xor_align purple, desc_ram magenta, desc_writer turquoise, egress brown), and the 61 spare islands are the small teal blocks along the strip and between the macros. Combinational cells, renamed by synthesis, stay uncoloured, and wires are not drawn.*

## Targets and results

| Target | Limit | `l2dl` | `l2dl_dual` | `l2dl_fast` |
|---|---|---|---|---|
| Core clock, `func` and `shift`, setup slack | 850 MHz, `l2dl_fast` 1 GHz | +30.0 ps (SS), +89.7 ps (FF) | +30.5 ps (SS), +90.3 ps (FF) | +27.7 ps (SS), +89.0 ps (FF) |
| Fabric clock `hclk` | 400 MHz, asynchronous, crossings within one core period | met | met | met |
| Hold, every mode and corner | 0 ps | +8.4 ps (FF) | +8.6 ps (FF) | +7.3 ps (FF) |
| Maximum transition, clock nets and data | 60 ps, 120 ps | 53.9 ps, 107.1 ps | 57.6 ps, 106.5 ps | 58.4 ps, 106.3 ps |
| Insertion delay and skew (SS) | 350 ps, 80 ps | 239.0 ps, 63.3 ps | 230.4 ps, 35.3 ps | 231.4 ps, 34.2 ps |
| Clock tree above the leaves | M6 and M7 only | held | held | one 1.1 um gate-to-buffer net on M2 and M3, over the check's 1.0 um |
| Port budgets | 530 ps stream, 590 ps AXI, 1.0 ns AHB-Lite | held | held | held |
| Scan | 16 chains balanced within one flop | 743 and 744 flops | 760 and 761 flops | 744 flops |
| SLVT share | 25% of cells | 4.0% | 5.1% | 5.7% |
| Outline, starting utilization | 4:1, 52%, `l2dl_fast` in `l2dl`'s die | 328.32 x 82.08 um, 52.12% | 336.96 x 84.24 um, 52.41% | 328.32 x 82.08 um, 52.16% |
| Static IR drop per rail | 3% | 0.61% | 0.81% | 0.81% |
| DRC markers, LVS opens and shorts | none beyond a stock block's | 0, 0 | 0, 0 | 0, 0 |
| Block cycles, workload | 12,000, `l2dl_dual` 6,000 | 9,315 | 4,707 | 9,315 |
| Cells, synthesized and placed (without the 884 spares) | placed 60,491, 69,730 and 59,994 (project's goals from the hold-cell aims), `l2dl_dual` 120,000, `l2dl_fast` 100,000 | 50,341, 59,639 (58,755) | 59,933, 69,140 (68,256) | 50,369, 59,848 (58,964) |
| Hold cells (aim) | none | 1,397 (1,016) | 1,373 (1,208) | 1,374 (1,014) |
| Workload power | `l2dl` 91.63 mW | 62.34 mW | 65.38 mW (no goal) | 73.04 mW (no goal) |
| Coverage, lines and branches | 90% | 99.89%, 99.63% | 99.89%, 99.81% | 99.89%, 99.63% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Equivalence | proved | proved, 3 of 37,217 compare points by random runs | proved, 2 of 38,033 compare points by random runs | proved, 3 of 37,222 compare points by random runs |
| Spare cells for metal-only fixes | every register within about 20 um of an island | 884 in 61 islands, 44 flops; reach 18.86 um | 884 in 61 islands; 19.28 um | 884 in 61 islands; 18.63 um |
| Hand-off views | GDS, LEF, SS Liberty with aging, netlist | built and checked, cell `l2dl` | built and checked, cell `l2dl_dual`; exported constraints read one port path 3.3 ps worse than sign-off | built and checked, cell `l2dl`, LEF equal to `l2dl`'s; exported constraints read one port path 3.4 ps worse |

All figures come from the layouts of release 1.9, run r57, recorded with `signoff run --record` at every level, and came out equal in the release run r58 from a fresh clone of e0f0c17. All are at SS, 0.63 V and 100 C with the grade's derates unless FF is named. The worst setup of `l2dl` and `l2dl_dual` is `hresetn` to `ahb_hreadyout` in `shift`, of the 176 ps that the reset bound leaves after the 1.0 ns output delay. That of `l2dl_fast` is `m_axi_wready` into the skid registers of `egress` in `func`, and the worst register paths in `func` of the other two have +72.1 and +58.1 ps at SS. The clock-net transition is the clock-tree check's, over every pin of the clock nets. Sign-off reads the register clock pins alone there (32.0, 31.8 and 32.4 ps at TT) and holds the tree's inner pins to the data limit.

`AES_ENGINES` is 1 in `l2dl` and `l2dl_fast`, nearest the planned 50,000 instances (48,894 cells at the first freeze, 58,371 with two), and 2 in `l2dl_dual`. The release history gives the source of each figure.

## Closed and open

Releases 1.0 to 1.9 are signed off; release 1.9 is commit e0f0c17 (tag `v1.9`, run r58). It mends a fault of the release 1.8 RTL: a core reset while `hclk` was stopped, with `core_clk` running, left every later transfer ending with ERROR until the next core reset, and so did a power-up whose `hclk` started after the core had left reset ([Interface of l2dl](doc/interface.rst), section Resets). `core_active` now falls with the core reset synchronizer's output, the bridge's flag that waited for it to fall is gone, and the bridge raises no request while its own synchronizer shows a core reset. The chained tests `stopped_hclk_reset` and `stopped_hclk_write` and a power-up with `hclk` started 500 ns after the release fail on the release 1.8 RTL at every level and pass on the mended RTL ([Verification](doc/verification.rst), section Release 1.9). The clock tree stage clones a clock driver whose far loads miss the aim, since the first layout of `l2dl_dual` read 63.0 ps on three clock pins. A fresh clone of e0f0c17 laid the levels out again, byte-equal to run r57, and `signoff run --release` ended `SIGNOFF PASS` at each level with the new tests in the bench and every recorded figure equal (run r58). Every own check and view check passed at `l2dl`, and two fail at the other levels, as listed below. CI passed on a second fresh clone of e0f0c17 (11 passed, 1,026 s). Commits after e0f0c17 change documents and records only.

These points are open or weak (detail in the release history).

- The readback of the exported constraints fails at `l2dl_dual` and `l2dl_fast`: they read `hresetn` to `ahb_hreadyout` in `shift` at SS 3.3 and 3.4 ps worse than sign-off, against a tolerance of 3 ps, since the layout's timing and sign-off picked different `hclk` reference registers near the mean arrival. No slack reads better. The clock-layer check fails at `l2dl_fast` on one 1.1 um net from a register bank's clock gate to the buffer beside it, routed on M2 and M3 where the check allows 1.0 um of pin access (run r57).
- Every level misses its total hold-cell aim (1,397, 1,373 and 1,374 against 1,016, 1,208 and 1,014), in the macro-input class (666, 629 and 711 against 347, 390 and 335), where the macros lag their launching registers by a mean of 6.2, 15.0 and 11.7 ps at FF (`make clock-lead`, run r57). The spread between layouts was not traced. The placed-cell goals are met, the grade's by 146 cells.
- The setup margin of `l2dl` and `l2dl_dual` is the `hresetn` path to `ahb_hreadyout` in `shift` (+30.0 and +30.5 ps), since the bridge reads its reset from the synchronizer's output until the registered copy shows it. `l2dl`'s core_clk skew rose to 63.3 ps at SS (54.4 in run r55), within 80 ps, and was not traced.
- The worst clock-net transition is 53.9, 57.6 and 58.4 ps against 60 ps, the grade's at the input of its clone, which gained 0.3 ps on the estimate. Sign-off's own clock slew covers register clock pins only, so the clock-tree check stands in for the inner pins.
- The flow repairs hold on the layout tool's own extraction. The hand-off parasitics read hold up to 7.3, 6.8 and 7.0 ps worse at macro inputs (run r57), traced to the two extractors and timers in earlier runs. The 10 ps margin covers it.
- The shift exception assumes that the test program captures `hclk` and `core_clk` in separate cycles. No mode times a capture cycle.
- `l2dl_fast` has +27.7 ps of setup on its worst `func` path at SS. The grade's quiet-count margin at 100 MHz of `hclk` rests on the derivation alone, and `hclk`'s latest sink moves by up to 10 ps between layouts.
- The spare check's keep-outs are looser than the flow's, and the spares are shown usable only by a future metal-only fix.
- Three mutants survive at `l2dl` and `l2dl_fast` and two at `l2dl_dual`, listed in `tb/pending` and Verification. The one new in release 1.7, the bridge's flag of a raised request never set, changes no output under the AHB-Lite rules, and no test can show it.
- The tests `stopped_core_reset`, `stopped_hclk_reset` and `stopped_hclk_write` run at 400 MHz of `hclk` with one pulse width and one stop or restart pattern each, and the power-up only with `hclk` started at 500 ns. A `core_rst_n` pulse that only one of the two reset synchronizers takes resets one side alone, which the integration notes derive and the bench cannot show. The summary line of `stopped_hclk_write` counts a write that ended with ERROR as not performed before its read-back is judged.
- The clock tree stage now places each root buffer over its port, since in run r54 a root buffer past a spare island failed the spare check at `l2dl` and `l2dl_fast`; releases 1.5 to 1.7 passed it only because their root buffers stood lower.
- The keyload test cannot see when a PDU was parsed, so it fails on a wrong key only where the order of keys along the walk shows it. It sweeps 19 write moments, of which three or four fail on the release 1.6 RTL at each level.
- The exported constraints may read an output path worse by up to the shared clock-path credit (18.0 ps in run r40), which the readback check allows since that run.
- Every release shares the rest: a macro gate left open seen only in power, typical-only SRAM views and black boxes in the GDS, DRC and LVS, equivalence with the scan controls low, underated model delay arcs and key rules checked black-box.

## Releases

| Release | Commit | Content | Runs |
|---|---|---|---|
| 1.0 | 7f8e69f (`v1.0`) | first full layout | r21 |
| 1.1 | 50fd044 (`v1.1`) | ERROR response at a core reset, an ECO on the 1.0 layout | r24 to r26 |
| 1.2 | be8a9c9 (`v1.2`) | 1.1 folded into the RTL, gated macro clocks, less buffering and power | r27 to r34 |
| 1.3 | 0d217c5 (`v1.3`) | derivative level `l2dl_dual`, two AES engines in its own outline; `l2dl` unchanged | r35 to r39 |
| 1.4 | 8f798f2 (`v1.4`) | 1 GHz speed grade `l2dl_fast`, a drop-in for `l2dl`, with `l2dl` and `l2dl_dual` unchanged | r40 to r43 |
| 1.5 | 5ce6648 (`v1.5`) | spare cells for metal-only fixes at every level, thread count fixed, port buffers at their pins, the derivative's cell `l2dl_dual`, hold repair without padding | r44 to r46 |
| 1.6 | 6054901 (`v1.6`) | hold recovery at its causes (shift exception, macro gates' buffers one level up where the clock transition allows), the grade's clock transition held on every clock net | r47 to r51 |
| 1.7 | 4c6c657 (`v1.7`) | key load held for every queued job, transfers abandoned by `hresetn` leave nothing at the ports; every level laid out again | r52, r53 |
| 1.8 | 1eb293d (`v1.8`) | a core reset with `core_clk` stopped no longer lets a transfer take an answer from before it; root buffers over their ports; every level laid out again | r54 to r56 |
| 1.9 | e0f0c17 (`v1.9`) | a core reset with `hclk` stopped no longer leaves every later transfer ending with ERROR; a clone for a clock driver whose far loads miss the aim; every level laid out again | r57, r58 |

## Documents

| Document | Contents |
|---|---|
| [Specification of l2dl](doc/plan.rst) | units, data flow, clocks, test, floorplan, grid, tree, grade, budgets |
| [Interface of l2dl](doc/interface.rst) | ports, stream, processing, memory layout, registers, resets |
| [Integration notes](doc/integration.rst) | hand-off views, clocks, port budgets, power and test set-up |
| [Design review](doc/design_review.rst) | review findings and the test or run covering each |
| [Verification](doc/verification.rst) | reference model, testbench runs, coverage and mutants |
| [Release history](doc/releases.rst) | each release with its changes, figures, runs and open points |
| [Checks](checks/README.rst) | the project's own checks and their pass rules |
| [Runs](runs/README.rst) | layout runs and their records |
| [Tools](tools/README.rst) | the tool and version of each step |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, with the SRAM, clock-gate and synchronizer wrappers in `lib/` |
| `sim/`, `model/` | simulation models of the macros and clock gate, Python reference model and case generator |
| `tb/`, `tests/` | testbench, generated cases, unit benches and check fixtures |
| `constraints/` | grade table and the `func` and `shift` constraints |
| `designs/` | design descriptions of `l2dl_dual` and `l2dl_fast` (`l2dl`'s is `design.json`) |
| `flow/` | layout, view and picture scripts |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration of each level and the locked limits |
| `doc/`, `runs/` | documents, pictures and run records |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's `signoff` command, and only its `SIGNOFF PASS` counts as signed off. [Tools](tools/README.rst) lists the synthesis, layout, simulation and equivalence tools. OpenROAD, KLayout and the ASAP7 platform under `$FLOW_HOME` are needed too.

| Command | What it does |
|---|---|
| `make ci` | the CI test, whose steps Verification lists in section CI |
| `make place` | synthesis, floorplan, grid, scan swap, placement and scan stitching |
| `make finish` | clock tree, routing, ECO, fill, final netlist and parasitics |
| `make spef` | the parasitics, by OpenROAD's extractor, as sign-off extracts them |
| `make gds` | the GDS, with the kit's cells merged, and its hand-off copy |
| `make views` | LEF abstract, SS and FF Liberty, constraints of both modes, netlist, parasitics and scan-chain order, named for the level's cell |
| `make check-views` | the views held to the GDS, the netlist and the sign-off report |
| `make signoff` | the three levels rebuilt side by side, then each level's whole sign-off, own checks and view checks, one level after the other |
| `make signoff-level` | the same for the level that `LEVEL` names |
| `make checks` | the project's own checks alone |
| `make view-arcs` | the timing models' arcs beside the block's own |
| `make buffers` | the cells that the layout added, by step, endpoint and net, with the hold cells by endpoint class |
| `make spare-drives` | each spare cell's output transition at SS on a 20 um net, against the 120 ps limit |
| `make congestion`, `make congestion-picture` | global-route congestion of the final layout, as figures and a picture |
| `make floorplan-picture` | the picture above from the final layout in `FLOW_BUILD`, as `doc/images/<level>_floorplan.png` |

`make LEVEL=l2dl_dual <target>` builds the derivative in `build/l2dl_dual`, and `LEVEL=l2dl_fast` the grade in `build/l2dl_fast`, each with its own design description and sign-off configuration. `build/` is not committed. Each stage saves a database and a DEF and is redone when the content of its inputs changes.
