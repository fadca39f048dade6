# l2dl

l2dl is the downlink layer-2 data-plane engine of an automotive telematics modem. It takes decoded NR transport blocks on a 128-bit AXI4-Stream, walks their MAC, RLC and PDCP headers, deciphers each complete PDCP data PDU with AES-CTR (NEA2) or SNOW 3G (NEA1), and writes the block and its descriptor lists to memory through a 128-bit AXI4 master. Software sets it up over AHB-Lite and gets one interrupt per block. The block is one flat level in ASAP7 at 850 MHz with 13 SRAM macros, in a 4:1 strip closed to an automotive grade's aging and transition rules. The same RTL builds three levels: `l2dl` with one AES engine, `l2dl_dual` with two, and `l2dl_fast`, which is `l2dl` closed at 1 GHz as a drop-in for it.

![Final layout of l2dl with cells coloured by unit](doc/images/l2dl_floorplan.png)

*Release 1.6 layout of `l2dl`, run r50 (`make floorplan-picture`). The macro row runs along the north edge. Macros and registers are coloured by unit (ingress green, tb_buffer yellow, hdr_walker cyan, regs pink, ahb_bridge red, cipher_ctl blue, aes orange, snow3g yellow-green, xor_align purple, desc_ram magenta, desc_writer turquoise, egress brown), and the 61 spare islands are the small teal blocks along the strip and between the macros. Combinational cells, renamed by synthesis, stay uncoloured, and wires are not drawn.*

## Targets and results

| Target | Limit | `l2dl` | `l2dl_dual` | `l2dl_fast` |
|---|---|---|---|---|
| Core clock, `func` and `shift`, setup slack | 850 MHz, `l2dl_fast` 1 GHz | +61.3 ps (SS), +123.2 ps (FF) | +52.3 ps (SS), +116.8 ps (FF) | +30.9 ps (SS), +123.4 ps (FF) |
| Fabric clock `hclk` | 400 MHz, asynchronous, crossings within one core period | met | met | met |
| Hold, every mode and corner | 0 ps | +6.9 ps (FF) | +7.8 ps (FF) | +7.4 ps (FF) |
| Maximum transition, clock nets and data | 60 ps, 120 ps | 59.8 ps, 106.8 ps | 53.4 ps, 106.4 ps | 56.0 ps, 106.3 ps |
| Insertion delay and skew (SS) | 350 ps, 80 ps | 228.4 ps, 39.4 ps | 226.6 ps, 53.0 ps | 220.6 ps, 42.6 ps |
| Clock tree above the leaves | M6 and M7 only | held | held | held |
| Port budgets | 530 ps stream, 590 ps AXI, 1.0 ns AHB-Lite | held | held | held |
| Scan | 16 chains balanced within one flop | 744 and 743 flops | 761 and 760 flops | 744 flops |
| SLVT share | 25% of cells | 4.4% | 3.3% | 5.8% |
| Outline, starting utilization | 4:1, 52%, `l2dl_fast` in `l2dl`'s die | 328.32 x 82.08 um, 52.16% | 336.96 x 84.24 um, 52.35% | 328.32 x 82.08 um, 52.18% |
| Static IR drop per rail | 3% | 0.51% | 0.81% | 0.58% |
| DRC markers, LVS opens and shorts | none beyond a stock block's | 0, 0 | 0, 0 | 0, 0 |
| Block cycles, workload | 12,000, `l2dl_dual` 6,000 | 9,315 | 4,707 | 9,315 |
| Cells, synthesized and placed (without the 884 spares) | placed 60,383, 69,823 and 59,873 (project's goals from the hold-cell aims), `l2dl_dual` 120,000, `l2dl_fast` 100,000 | 50,545, 59,760 (58,876) | 59,799, 69,240 (68,356) | 50,387, 59,429 (58,545) |
| Hold cells (aim) | none | 1,060 (1,016) | 1,341 (1,208) | 1,218 (1,014) |
| Workload power | `l2dl` 91.63 mW | 62.37 mW | 65.52 mW (no goal) | 72.90 mW (no goal) |
| Coverage, lines and branches | 90% | 99.89%, 99.63% | 99.89%, 99.81% | 99.89%, 99.63% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Equivalence | proved | proved, 2 of 37,218 compare points by random runs | proved, 3 of 38,033 compare points by random runs | proved, 3 of 37,220 compare points by random runs |
| Spare cells for metal-only fixes | every register within about 20 um of an island | 884 in 61 islands, 44 flops; reach 18.72 um | 884 in 61 islands; 18.09 um | 884 in 61 islands; 19.05 um |
| Hand-off views | GDS, LEF, SS Liberty with aging, netlist | built and checked, cell `l2dl` | built and checked, cell `l2dl_dual` | built and checked, cell `l2dl`, LEF equal to `l2dl`'s |

All figures come from release 1.6, commit 6054901 (tag `v1.6`): its layouts are run r50, recorded with `signoff run --record` at every level, and the release run r51 from a fresh clone repeats them byte for byte. All are at SS, 0.63 V and 100 C with the grade's derates unless FF is named. The clock-net transition is the clock-tree check's, over every pin of the clock nets. Sign-off reads the register clock pins alone there (35.5, 34.3 and 32.4 ps at TT) and holds the tree's inner pins to the data limit.

`AES_ENGINES` is 1 in `l2dl` and `l2dl_fast`, nearest the planned 50,000 instances (48,894 cells at the first freeze, 58,371 with two), and 2 in `l2dl_dual`. The release history gives the source of each figure.

## Closed and open

Releases 1.0 to 1.6 are signed off. Release 1.6 is commit 6054901: a fresh clone of it laid out all three levels to final DEFs byte-equal to run r50's, and the release run of each level then ended `SIGNOFF PASS` with every recorded figure equal, every own check and view check passing (run r51). CI passed on a fresh clone of the release commit in 1,008 s, beside the release runs. Release 1.6 lays out every level again with the causes of two hold classes taken up ([Specification of l2dl](doc/plan.rst), section Hold recovery at its causes (release 1.6)): the shift constraints no longer check hold from `hclk` into the D pins of core scan flops, which `scan_en` holds off, and the macro gates' clock buffers hang one tree level up where the clock transition allows. It also holds the grade's 60 ps on every clock net, which release 1.5 broke on 9 to 13 inner clock pins (worst 81.4 ps) that sign-off holds to the data limit (R-13). The hold cells fall from 1,773, 2,481 and 1,934 to 1,060, 1,341 and 1,218. The plan's review findings U-1 to U-4 and R-13 are covered in the [Design review](doc/design_review.rst), section Review of the plan for release 1.6.

These points are open or weak (detail in the release history).

- Every level misses its total hold-cell aim (1,016, 1,208 and 1,014), the macro-input class most (576, 687 and 533 against 347, 390 and 335). Within the grade's clock transition the macros keep a mean lag of 9.0, 10.4 and 1.1 ps at FF behind their launching registers. Where the gates' buffers hang on the upper net, the input-port class grows (340 and 350 cells at `l2dl_dual` and `l2dl_fast`). The placed-cell goals are met through their 1% allowance.
- `l2dl`'s worst clock-net transition is 59.8 ps against 60 ps. Sign-off's own clock slew covers register clock pins only, so the clock-tree check stands in for the inner pins.
- The flow repairs hold on the layout tool's own extraction. The hand-off parasitics read hold up to 7.6 ps worse at macro inputs (run r50), traced to the two extractors and timers; the 10 ps margin covers it, derived from run r45.
- The shift exception assumes that the test program captures `hclk` and `core_clk` in separate cycles. No mode times a capture cycle.
- `l2dl_fast` has +30.9 ps of setup on `m_axi_wready`, the named risk. The grade's quiet-count margin at 100 MHz of `hclk` rests on the derivation alone, and `hclk`'s latest sink moves by up to 10 ps between layouts.
- The spare check's keep-outs are looser than the flow's, and the spares are shown usable only by a future metal-only fix.
- Two mutants survive at `l2dl` and `l2dl_fast`. One survives at `l2dl_dual` and is listed in `tb/pending`.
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
