# l2dl

l2dl is the downlink layer-2 data-plane engine of an automotive telematics modem. It takes decoded NR transport blocks on a 128-bit AXI4-Stream, walks their MAC, RLC and PDCP headers, deciphers each complete PDCP data PDU with AES-CTR (NEA2) or SNOW 3G (NEA1), and writes the block and its descriptor lists to memory through a 128-bit AXI4 master. Software sets it up over AHB-Lite and gets one interrupt per block. The block is one flat level in ASAP7 at 850 MHz with 13 SRAM macros, in a 4:1 strip closed to an automotive grade's aging and transition rules. The same RTL builds three levels: `l2dl` with one AES engine, `l2dl_dual` with two, and `l2dl_fast`, which is `l2dl` closed at 1 GHz as a drop-in for it.

![Final layout of l2dl with cells coloured by unit](doc/images/l2dl_floorplan.png)

*Release 1.8 layout of `l2dl`, run r55 (`make floorplan-picture`). The macro row runs along the north edge. Macros and registers are coloured by unit (ingress green, tb_buffer yellow, hdr_walker cyan, regs pink, ahb_bridge red, cipher_ctl blue, aes orange, snow3g yellow-green, xor_align purple, desc_ram magenta, desc_writer turquoise, egress brown), and the 61 spare islands are the small teal blocks along the strip and between the macros. Combinational cells, renamed by synthesis, stay uncoloured, and wires are not drawn.*

## Targets and results

| Target | Limit | `l2dl` | `l2dl_dual` | `l2dl_fast` |
|---|---|---|---|---|
| Core clock, `func` and `shift`, setup slack | 850 MHz, `l2dl_fast` 1 GHz | +26.6 ps (SS), +88.4 ps (FF) | +20.9 ps (SS), +85.7 ps (FF) | +21.1 ps (SS), +86.0 ps (FF) |
| Fabric clock `hclk` | 400 MHz, asynchronous, crossings within one core period | met | met | met |
| Hold, every mode and corner | 0 ps | +8.5 ps (FF) | +6.7 ps (FF) | +7.5 ps (FF) |
| Maximum transition, clock nets and data | 60 ps, 120 ps | 57.5 ps, 107.2 ps | 57.6 ps, 107.7 ps | 56.8 ps, 105.9 ps |
| Insertion delay and skew (SS) | 350 ps, 80 ps | 240.6 ps, 54.4 ps | 234.0 ps, 37.4 ps | 221.9 ps, 36.6 ps |
| Clock tree above the leaves | M6 and M7 only | held | held | held |
| Port budgets | 530 ps stream, 590 ps AXI, 1.0 ns AHB-Lite | held | held | held |
| Scan | 16 chains balanced within one flop | 744 flops | 761 flops | 744 and 745 flops |
| SLVT share | 25% of cells | 4.3% | 4.8% | 5.6% |
| Outline, starting utilization | 4:1, 52%, `l2dl_fast` in `l2dl`'s die | 328.32 x 82.08 um, 52.11% | 336.96 x 84.24 um, 52.33% | 328.32 x 82.08 um, 52.13% |
| Static IR drop per rail | 3% | 0.50% | 0.82% | 0.59% |
| DRC markers, LVS opens and shorts | none beyond a stock block's | 0, 0 | 0, 0 | 0, 0 |
| Block cycles, workload | 12,000, `l2dl_dual` 6,000 | 9,315 | 4,707 | 9,315 |
| Cells, synthesized and placed (without the 884 spares) | placed 60,491, 69,730 and 59,994 (project's goals from the hold-cell aims), `l2dl_dual` 120,000, `l2dl_fast` 100,000 | 50,188, 59,853 (58,969) | 59,575, 68,652 (67,768) | 50,287, 59,945 (59,061) |
| Hold cells (aim) | none | 1,484 (1,016) | 1,219 (1,208) | 1,227 (1,014) |
| Workload power | `l2dl` 91.63 mW | 62.43 mW | 65.34 mW (no goal) | 73.06 mW (no goal) |
| Coverage, lines and branches | 90% | 99.89%, 99.63% | 99.89%, 99.81% | 99.89%, 99.63% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Equivalence | proved | proved, 2 of 37,219 compare points by random runs | proved, 3 of 38,036 compare points by random runs | proved, 3 of 37,223 compare points by random runs |
| Spare cells for metal-only fixes | every register within about 20 um of an island | 884 in 61 islands, 44 flops; reach 18.81 um | 884 in 61 islands; 18.90 um | 884 in 61 islands; 18.85 um |
| Hand-off views | GDS, LEF, SS Liberty with aging, netlist | built and checked, cell `l2dl` | built and checked, cell `l2dl_dual` | built and checked, cell `l2dl`, LEF equal to `l2dl`'s |

All figures come from the layouts of release 1.8, run r55 from commit 4452c79, recorded with `signoff run --record` at every level, and came out equal in the release run r56 from a fresh clone of 1eb293d. All are at SS, 0.63 V and 100 C with the grade's derates unless FF is named. The worst setup of every level is `hresetn` to `ahb_hreadyout` in `shift`, of the 176 ps that the reset bound leaves after the 1.0 ns output delay; the worst paths in `func` have +35.6, +43.8 and +32.0 ps at SS, each from `m_axi_wready` into the skid registers of `egress`. The clock-net transition is the clock-tree check's, over every pin of the clock nets. Sign-off reads the register clock pins alone there (30.7, 35.7 and 39.9 ps at TT) and holds the tree's inner pins to the data limit.

`AES_ENGINES` is 1 in `l2dl` and `l2dl_fast`, nearest the planned 50,000 instances (48,894 cells at the first freeze, 58,371 with two), and 2 in `l2dl_dual`. The release history gives the source of each figure.

## Closed and open

Releases 1.0 to 1.8 are signed off; release 1.8 is commit 1eb293d (tag `v1.8`, run r56). It mends a fault of the release 1.7 RTL: a core reset that came and went while `core_clk` was stopped left the core looking ready to the bridge, so the next transfer could end OKAY with the register file's answer from before the reset, or end OKAY and be lost ([Interface of l2dl](doc/interface.rst), section Resets). The bridge now waits for `core_active` to be seen low after such a reset, and the register file's handshake takes the reset from its synchronizer's output. The chained test `stopped_core_reset` fails all 142 trials on the release 1.7 RTL at every level ([Verification](doc/verification.rst), section Release 1.8). All three levels were laid out again (run r55, commit 4452c79). A fresh clone of 1eb293d laid them out again and `signoff run --release` ended `SIGNOFF PASS` at each level, with the test in the bench, every recorded figure equal and every own check and view check passing (run r56). CI passed on a second fresh clone of 1eb293d (11 passed, 1,029 s). Commits after 1eb293d change documents and records only. The documents also give the register transfer time of transfers issued back to back, up to 7 wait states.

These points are open or weak (detail in the release history).

- Every level misses its total hold-cell aim (1,484, 1,219 and 1,227 against 1,016, 1,208 and 1,014), in the macro-input class (861, 614 and 660 against 347, 390 and 335), where the macros lag their launching registers by a mean of 19.4, 12.2 and 16.7 ps at FF (`make clock-lead`, run r55). The spread from run r52 (14.6, 7.9 and 22.0 ps) was not traced. The placed-cell goals are met, the grade's by 49 cells. They were moved once, in release 1.7, after run r52 placed 59,944 cells at `l2dl_fast` against the old goal of 59,873.
- The setup margin of every level is the `hresetn` path to `ahb_hreadyout` in `shift` (+26.6, +20.9 and +21.1 ps), since the bridge reads its reset from the synchronizer's output until the registered copy shows it. `l2dl`'s core_clk skew rose to 54.4 ps at SS (35.2 in run r52), within 80 ps, and was not traced.
- The worst clock-net transition is 57.5, 57.6 and 56.8 ps against 60 ps. Sign-off's own clock slew covers register clock pins only, so the clock-tree check stands in for the inner pins.
- The flow repairs hold on the layout tool's own extraction. The hand-off parasitics read hold up to 9.0, 6.7 and 6.8 ps worse at macro inputs (run r55), traced to the two extractors and timers. The 10 ps margin covers it, and `l2dl`'s 9.0 ps reaches the 9.0 ps derived from run r45.
- The shift exception assumes that the test program captures `hclk` and `core_clk` in separate cycles. No mode times a capture cycle.
- `l2dl_fast` has +32.0 ps of setup on its worst `func` path at SS. The grade's quiet-count margin at 100 MHz of `hclk` rests on the derivation alone, and `hclk`'s latest sink moves by up to 10 ps between layouts.
- The spare check's keep-outs are looser than the flow's, and the spares are shown usable only by a future metal-only fix.
- Three mutants survive at `l2dl` and `l2dl_fast` and two at `l2dl_dual`, listed in `tb/pending` and Verification. The one new in release 1.7, the bridge's flag of a raised request never set, changes no output under the AHB-Lite rules, and no test can show it.
- The test `stopped_core_reset` runs at 400 MHz of `hclk` with one pulse width and restart time. A `core_rst_n` pulse that only the bridge's reset synchronizer takes leaves every transfer ending with ERROR until the next core reset (Integration notes, Known limits).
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
