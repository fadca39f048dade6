# l2dl

l2dl is the downlink layer-2 data-plane engine of an automotive telematics modem. It takes decoded NR transport blocks on a 128-bit AXI4-Stream, walks their MAC, RLC and PDCP headers, deciphers each complete PDCP data PDU with AES-CTR (NEA2) or SNOW 3G (NEA1), and writes the block and its descriptor lists to memory through a 128-bit AXI4 master. Software sets it up over AHB-Lite and gets one interrupt per block. The block is one flat level in ASAP7 at 850 MHz with 13 SRAM macros, in a 4:1 strip closed to an automotive grade's aging and transition rules. The same RTL builds two levels, `l2dl` with one AES engine and `l2dl_dual` with two.

![Final layout of l2dl with cells coloured by unit](doc/images/l2dl_floorplan.png)

*Release 1.2 layout of `l2dl`, commit be8a9c9, rebuilt on this machine (`make floorplan-picture`). The macro row runs along the north edge. Macros and registers are coloured by unit (ingress green, tb_buffer yellow, hdr_walker cyan, regs pink, ahb_bridge red, cipher_ctl blue, aes orange, snow3g yellow-green, xor_align purple, desc_ram magenta, desc_writer turquoise, egress brown). Combinational cells, renamed by synthesis, stay uncoloured, and wires are not drawn.*

## Targets and results

| Target | Limit | `l2dl` | `l2dl_dual` |
|---|---|---|---|
| Core clock, `func` and `shift` | 850 MHz | setup slack +49.1 ps (SS), +126.2 ps (FF) | setup slack +42.6 ps (SS), +116.4 ps (FF) |
| Fabric clock `hclk` | 400 MHz, asynchronous | met, crossings within 1.176 ns | met, crossings within 1.176 ns |
| Hold, every mode and corner | 0 ps | +6.2 ps (FF) | +7.5 ps (FF) |
| Maximum transition, clock and data | 60 ps, 120 ps | 31.9 ps, 106.5 ps | 40.9 ps, 105.1 ps |
| Insertion delay and skew (SS) | 350 ps, 80 ps | 222.4 ps, 38.3 ps | 225.0 ps, 28.1 ps |
| Clock tree above the leaves | M6 and M7 only | held | held |
| Port budgets | 530 ps stream, 590 ps AXI, 1.0 ns AHB-Lite | held | held |
| Scan | 16 chains balanced within one flop | 742 and 741 flops | 759 and 758 flops |
| SLVT share | 25% of cells | 4.2% | 3.2% |
| Outline, starting utilization | 4:1, 52% | 328.32 x 82.08 um, 52.16% | 336.96 x 84.24 um, 52.35% |
| Static IR drop per rail | 3% | 0.50% | 0.82% |
| DRC and LVS | no error beyond a stock block's | 0 markers, 0 opens and shorts | 0 markers, 0 opens and shorts |
| Block cycles, workload | `l2dl` 12,000, `l2dl_dual` 6,000 | 9,315 | 4,707 |
| Cells | `l2dl` 61,000 placed, `l2dl_dual` 120,000 | 50,545 synthesized, 60,286 placed | 59,799 synthesized, 69,907 placed |
| Workload power | `l2dl` 91.63 mW | 62.38 mW | 65.45 mW (no goal) |
| Coverage, lines and branches | 90% | 99.89%, 99.63% | 99.89%, 99.81% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Equivalence | proved | proved, 2 of 11,883 registers by random runs | proved, 3 of 37,991 compare points by random runs |
| Hand-off views | GDS, LEF, SS Liberty with aging, netlist | built and checked | built and checked |

All figures come from release 1.3, commit 0d217c5, release run r39, at SS, 0.63 V and 100 C with the grade's derates unless FF is named. `l2dl`'s final layout there is byte-equal to release 1.2's (runs r33 and r34), and `l2dl_dual`'s to its first layout, run r37.

`AES_ENGINES` is 1 in `l2dl`, nearest the planned 50,000 instances (48,894 cells at the first freeze, 58,371 with two), and 2 in `l2dl_dual`. The release history gives the source of each figure, by release.

## Closed and open

Releases 1.0 to 1.3 are signed off. Release 1.3 signs off both levels from one fresh clone: `make signoff` ends `SIGNOFF PASS` at `l2dl` and at `l2dl_dual` with every own check and view check passing, and the release run of each level then ends `SIGNOFF PASS` (run r39). It closed the derivative with every limit of its locked file and every own target, the engine count per level, the pin check of `l2dl`, the model-arc check and the review findings D-1 to D-5 and R-4 to R-7. CI passed on a fresh clone of the release commit in 668 s with the machine otherwise idle.

These points are open or weak (detail in the release history).

- The macro clock gates lost their lead over the registers, leaving 1,159 hold cells at macro inputs in `l2dl` and 1,222 in `l2dl_dual` (P-5).
- `l2dl`'s hold slack is +6.2 ps at FF after a 5 ps hold margin.
- About 420 hold cells on the bridge's write data in shift were not reduced.
- The stages time with the layout tool's extraction, 9% heavier than sign-off's.
- A macro clock gate left open shows only in the power figure.
- Two mutants survive at `l2dl`, in `cipher_ctl` and `hdr_walker`; the derivative catches the first, and its one survivor is listed in `tb/pending`.
- `l2dl_dual` has +7.5 ps of hold at FF and 963 hold cells at registers other than macros, ports and scan inputs (700 in `l2dl`), not traced.
- The changes for the levels reached `l2dl`'s stages, which were redone; its final layout is byte-equal to release 1.2's.
- The derivative's pins follow the edge rules and are checked by no table; both levels' cells are named `l2dl`, so a library takes one of them.
- The derivative's die-area goal stands in its sign-off configuration, not yet in the locked limits.
- The bench checks the key rules black-box, and case `ringclip` never ran past its ring check on an RTL without the clip.
- The SRAMs have typical Liberty only and are black boxes in the GDS, DRC and LVS.
- Equivalence holds the scan controls low and leaves glitches and crossings unchecked.
- The hand-off models cover `func` at SS and FF, with underated delay arcs.

## Releases

| Release | Commit | Content | Runs |
|---|---|---|---|
| 1.0 | 7f8e69f (`v1.0`) | first full layout | r21 |
| 1.1 | 50fd044 (`v1.1`) | ERROR response at a core reset, an ECO on the 1.0 layout | r24 to r26 |
| 1.2 | be8a9c9 (`v1.2`) | 1.1 folded into the RTL, gated macro clocks, less buffering and power | r27 to r34 |
| 1.3 | 0d217c5 (`v1.3`) | derivative level `l2dl_dual`, two AES engines in its own outline; `l2dl` unchanged | r35 to r39 |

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
| `designs/` | design descriptions of the derivative levels (`l2dl_dual.json`) |
| `flow/` | layout, view and picture scripts |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration of each level and the locked limits |
| `doc/`, `runs/` | documents, pictures and run records |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's `signoff` command, and only its `SIGNOFF PASS` counts as signed off. [Tools](tools/README.rst) lists the synthesis, layout, simulation and equivalence tools. OpenROAD, KLayout and the ASAP7 platform under `$FLOW_HOME` are needed too.

| Command | What it does |
|---|---|
| `make ci` | the CI test (model, cases, bench at every level, coverage and mutants at `l2dl`, `l2dl`'s flow through placement with its checks, synthesis of `l2dl_dual` and `l2dl_fast` with their early sign-off, every level's engine count, equivalence at every level) |
| `make place` | synthesis, floorplan, grid, scan swap, placement and scan stitching |
| `make finish` | clock tree, routing, ECO, fill, final netlist and parasitics |
| `make spef` | the hand-off parasitics, by OpenROAD's extractor |
| `make gds` | the GDS, with the kit's cells merged |
| `make views` | LEF abstract, SS and FF Liberty, constraints of both modes, scan-chain order |
| `make check-views` | the views held to the GDS, the netlist and the sign-off report |
| `make signoff` | both levels rebuilt side by side, then each level's whole sign-off, own checks and view checks, one level after the other |
| `make signoff-level` | the same for the level that `LEVEL` names |
| `make checks` | the project's own checks alone |
| `make view-arcs` | the timing models' arcs beside the block's own |
| `make buffers` | the cells that the layout added, by step, endpoint and net |
| `make congestion`, `make congestion-picture` | global-route congestion of the final layout, as figures and a picture |
| `make floorplan-picture` | the picture above from the final layout in `FLOW_BUILD`, as `doc/images/<level>_floorplan.png` |

`make LEVEL=l2dl_dual <target>` builds the derivative in `build/l2dl_dual`, with its own design description and sign-off configuration. `build/` is not committed. Each stage saves a database and a DEF and is redone when the content of its inputs changes.
