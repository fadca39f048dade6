# l2dl

l2dl is the downlink layer-2 data-plane engine of an automotive telematics modem. It takes decoded NR transport blocks from the HARQ buffer on a 128-bit AXI4-Stream, stores them in a ping-pong buffer, walks their MAC, RLC and PDCP headers, deciphers every complete PDCP data PDU with AES-CTR (NEA2) or SNOW 3G (NEA1), and writes the block and linked MAC, RLC and PDCP descriptor lists to system memory through a 128-bit AXI4 write master. Software sets it up over AHB-Lite and is told of each block by one interrupt. It is one flat level in ASAP7 at 850 MHz with 13 SRAM macros, in a 4:1 strip closed to an automotive grade's aging and transition rules.

![l2dl, routed](doc/images/l2dl_routed.png)

## Release 1.0

Release 1.0 is commit 7f8e69f, tagged `v1.0`. A fresh clone of it with an empty build folder rebuilt every result, `make signoff` ended `SIGNOFF PASS` with every own check and view check passing, and `signoff run signoff/l2dl.toml --release` on the same build ended `SIGNOFF PASS` with the release bars (run r21, [runs/r21-release.rst](runs/r21-release.rst)). CI (`.ci/run`) passed on the same commit in a fresh clone with an empty HOME in about 12 minutes. After the release, case `ringclip` was added to the bench (commits 7c3aff2 to 22273d3, merged at 7d58510) to exercise a record ring with SIZE above 12; the RTL and the layout are unchanged, and the bench, coverage and mutation checks of the sign-off command passed with it (99.72% of branches). CI passed again with it at commit 5df4ea0, in a fresh clone with an empty HOME, in about 11 minutes. Other later commits add only records and documents.

Closed: every check of the sign-off command, among them timing in both modes at SS, TT and FF with the grade's derates, crossings, equivalence and the RTL check, DRC and LVS, static drop, coverage, mutants and the goals (block cycles and the frozen outline); the own checks (scan shift, four-state reset, clock layers, insertion and skew, SLVT share, outline, grade in both modes' constraints); and the hand-off views (self-contained constraints read back against sign-off, LEF held to the GDS, the GDS's cells and pins, the scan-chain order). What is open or weak is listed below.

## Status

The block is **signed off**. Unless a row says otherwise, figures come from release run r21 at commit 7f8e69f, at SS, 0.63 V, 100 C with the grade's derates. The RTL was frozen at commit c6b2c6a, reopened for the fixes of a second design review, frozen again at f7834dc, and changed once more for the review of the landed design (no array read past its end, commits 65eaf76 and 1404f4e), all in the same die (see [doc/design_review.rst](doc/design_review.rst)).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, `func` and `shift` | 850 MHz (1.176 ns) | setup slack +107.9 ps at SS, +136.4 ps at FF | sign-off slack |
| Fabric clock `hclk` | 400 MHz, asynchronous | met in the same runs, crossings bounded by 1.176 ns | sign-off slack, crossings |
| Hold, every mode and corner | 0 | +11.3 ps at FF | sign-off slack |
| Aging and OCV derates in every mode | 1.08 late cells, 1.05 nets, 0.95 early, SRAMs 10% more | present in `func` and `shift` | sign-off sdc, `check-grade-sdc` |
| Maximum transition | 60 ps clock, 120 ps data | 31.7 ps clock, 103.2 ps data (SS) | sign-off clocks, electrical |
| Clock tree above the leaves on M6 and M7 | only M6 and M7 | 4,652 um on M6 and M7, 76 um of pin access on M2 to M5 | `check-clock-layers` |
| Insertion delay and skew at SS | 350 ps, 80 ps | 255.3 ps, 33.3 ps over every register and macro clock pin | `check-clock-tree` |
| Port budgets | 530 ps stream, 590 ps AXI, 1.0 ns AHB-Lite | held, port registers within 13.9 ps of the mean clock arrival | sign-off sdc, slack, clocks |
| Full scan, 16 balanced chains, clock gating | balanced within one flop | 16 chains of 741 flops, shifted through, ordered by clock leaf | `check-scan-shift`, `check-scan-order` |
| SLVT share | 25% of cells | 2.2% of the synthesized netlist | `check-slvt` |
| Outline and starting utilization | 4:1, 52% | 328.32 x 82.08 um (4.000), 52.2% | `check-outline` |
| Signal and supply layers | signals M1 to M7, M8 and M9 for power | held | sign-off routing |
| Static IR drop per rail | 3% | 1.28% VDD, 1.30% VSS | sign-off ir |
| DRC and LVS | no error beyond a stock block's | 0 markers, 0 opens and shorts | sign-off drc, lvs |
| Block cycles, workload | 12,000 with one AES engine | 9,315 | sign-off goals |
| Die area, frozen outline | 26,949 um2 | 26,949 um2 (328.32 x 82.08 um) | sign-off goals |
| Instances | about 50,000 (an estimate) | 50,558 cells at synthesis, 66,689 placed cells | sign-off size, placement |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.89%, 99.63%; 29 of 30 and 19 of 20 | sign-off coverage, mutants |
| Equivalence of the placed netlist with the RTL | proved | proved with x of the RTL free, in 26 s (CI) | `make equiv` |
| Hand-off views | GDS, LEF, SS Liberty with aging, netlist | all built by `make views`, `make gds`, `make finish`, and checked | `make check-views` |

`AES_ENGINES` is 1. The full RTL synthesized to 58,371 cells with two engines and 48,894 with one at the first freeze, so one engine comes nearest the planned 50,000 instances, and the requirements give 12,000 block cycles for one engine. The layout adds hold buffers (3,309, of which 774 on scan inputs in `shift`), slew and load buffers (7,219), setup repair (4,445), the clock tree, the scan enable tree and port buffers (`make buffers` on the layout of run r20, which r21 rebuilt unchanged), so the placed count is above the estimate. Ordering the scan chains by clock leaf after the tree cut the hold buffers from 6,055 ([runs/r19-buffers.rst](runs/r19-buffers.rst)).

What is open or weak:

- Two mutants survive, in `cipher_ctl` and `hdr_walker`. [doc/verification.rst](doc/verification.rst) explains why neither changes an output with one AES engine.
- In release run r21 no run used a record ring with SIZE above 12 (branch coverage 99.63%). Case `ringclip`, added after the release, covers it, but the whole sign-off has not been run again with it. On an RTL without the clip the case stops at the bench's ring check, so its memory image and register differences there were not seen.
- The bench checks the key rules black-box and relies on how far the walk runs when a ring is full; the limits of test `rekey` are in [doc/verification.rst](doc/verification.rst).
- The SRAMs have typical-only Liberty, so timing, power and drop on paths through them are estimates, and they are black boxes in the GDS, DRC and LVS. The DRC deck ran on 60 of the die's 297 windows, as the command does at this size.
- The equivalence proof holds `scan_en` and `scan_mode` low and leaves glitches and crossings unchecked. The sign-off RTL check rests 2 of 37,142 compare points (`u_tb_buffer.west_length[1]` and `[2]`) on random simulation; the likely cause is in [doc/verification.rst](doc/verification.rst).
- The hand-off models cover the func mode at SS and FF. Their delay arcs carry no derate, so the top must derate the block's cell as every other. The exported constraints are exact for setup at SS and hold at FF alone, and their readback check is loose at the other corners (run r17). The kit has one set of extraction rules, so there is one SPEF for every corner.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, data flow, clocks and resets, test, floorplan, grid and tree, grade, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, stream, processing rules, memory layout and records, registers, resets |
| [doc/integration.rst](doc/integration.rst) | hand-off views, clocks, port budgets, power and test set-up for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/verification.rst](doc/verification.rst) | reference model, testbench runs, coverage and mutants |
| [checks/README.rst](checks/README.rst) | the project's own checks and their pass rules |
| [runs/README.rst](runs/README.rst) | the table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools each step uses, with their versions |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers in `rtl/lib/` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | Python reference model and the generator of the test cases |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases (`tests/cases/`), unit benches and check fixtures |
| `constraints/` | grade table and the `func` and `shift` constraints |
| `flow/` | floorplan, pins, grid, scan, placement, clock tree, routing, ECO, finishing and view scripts |
| `checks/` | the project's own checks of the targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform of the installed flow under `$FLOW_HOME`. Only a `SIGNOFF PASS` of that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model self-test, committed cases against the generator, the bench and mutation checks of the sign-off command, the flow through placement with its floorplan check and early sign-off, and the equivalence proof |
| `make place` | synthesis, floorplan, grid, scan swap, placement and scan stitching |
| `make finish` | clock tree, routing, ECO, fill, final netlist and parasitics |
| `make gds` | the GDS, with the kit's cells merged |
| `make views` | LEF abstract, SS and FF Liberty, self-contained constraints of both modes and the scan-chain order |
| `make check-views` | the hand-off views held to the GDS, the netlist and the sign-off report |
| `make signoff` | rebuilds everything and runs the whole sign-off, the project's own checks and the view checks |
| `make checks` | the project's own checks alone |
| `make view-arcs` | the timing models' arcs beside the block's own at SS and FF |
| `make buffers` | the cells that the layout added, by step, with hold buffers by endpoint and slew buffers by net |
| `make congestion`, `make congestion-picture` | the global router's congestion of the final layout, as figures and as the picture of run r18 |

`build/` holds every result and is not committed. Each stage saves a database and a DEF, and is redone when the content of its inputs changes.
